# port timing at one corner, of the routed block (DB, SPEF) or of its Liberty view (VIEW, TOP)
# Environment: LIBS, SDC, INPUTS, OUTPUTS, and DB and SPEF or VIEW and TOP
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The view's own clock pin is the only sink there, so the mean arrival is taken before the tree.
if {[info exists ::env(VIEW)]} {
  read_liberty $::env(VIEW)
  read_verilog $::env(TOP)
  link_design view_top
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
} else {
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
}

# conditions of the view's first table entries
# The view is written with propagated clocks from a zero source latency, and its tables start at
# zero slew and at the output pin's own load, so the ports are timed the same way. Uncertainty
# stays out of both.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]

set inputs [get_ports $::env(INPUTS)]
set outputs [get_ports $::env(OUTPUTS)]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load 0 $outputs

set period [get_property [get_clocks clk] period]
puts "PERIOD clk $period"
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup [expr {$period - [get_property $port slack_max_$edge]}]
    set hold [expr {-[get_property $port slack_min_$edge]}]
    puts [format "INPUT %s %s setup %.3f hold %.3f" $name $edge $setup $hold]
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [get_property $port arrival_max_$edge]
    set early [get_property $port arrival_min_$edge]
    puts [format "OUTPUT %s %s late %.3f early %.3f" $name $edge $late $early]
  }
}
