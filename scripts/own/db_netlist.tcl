# netlist of a layout database, for the checks that read its cells
read_db $::env(DB)
write_verilog $::env(NETLIST)
