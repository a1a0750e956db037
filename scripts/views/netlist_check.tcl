# the netlist view linked with the kit's libraries, and annotated by the SPEF view of one corner
# Environment: LEFS, LIBS, NETLIST, DESIGN_TOP, SPEF, UNANNOTATED (file for the list of drivers without
# parasitics)
# The netlist holds fill and decap cells, which only the LEF describes.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
set linked [link_design -no_black_boxes $::env(DESIGN_TOP)]
puts "LINK $linked cells [llength [get_cells *]]"
if {!$linked} {
  exit 1
}

read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $::env(UNANNOTATED)

# Each driver without parasitics is listed with the loads on its net.
set report [open $::env(UNANNOTATED)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    puts "ANNOTATION $kind $count"
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    # an open output, as a spare cell has, is on no net
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} {
      puts "UNANNOTATED $name net none loads 0"
      continue
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -of_objects $net -filter "direction == output"]]
    puts "UNANNOTATED $name net [get_full_name $net] loads $loads"
  }
}
close $report
