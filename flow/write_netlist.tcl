# netlist of a saved stage, without the tap cells, which have no function
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
