# insertion delay of each clock at its registers and macros, for balancing in the partition
# Environment: LIBS, DB, SPEF, SDC, CORNER
# One corner a session. Arrivals are nominal (no derates) from a zero source latency and zero
# slew at the clock pin, as the Liberty views are written.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_input_transition 0 [get_ports {clk ring_clk}]

foreach clock {clk ring_clk} {
  set arrivals {registers {} macros {}}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "registers"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival == Inf || $arrival == -Inf} {
      puts "NO ARRIVAL $clock [get_full_name $pin]"
      exit 1
    }
    dict lappend arrivals $kind $arrival
  }
  dict for {kind values} $arrivals {
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "INSERTION %s %s %s sinks %d min %.1f mean %.1f max %.1f" $::env(CORNER) $clock $kind \
      [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
  }
  set all [concat {*}[dict values $arrivals]]
  puts [format "INSERTION %s %s all sinks %d mean %.1f" $::env(CORNER) $clock [llength $all] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}
