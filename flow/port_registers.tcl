# clk arrival at the registers on port paths, against the mean arrival of the clock's registers
# Sign-off holds each register on a port path within 5% of the period of the mean at every corner
# (clocks, port skew). This report lists every such register's arrival at one corner, for the
# run records and for the flow's own rule on port registers (flow/sram_clocks.tcl).
# Environment: DB, SDC, LIBS, SPEF (a routed layout's; unset: placement estimate), OUT (tsv).
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# registers on port paths: the ends of paths from the inputs and the starts of paths to the
# outputs, among the flops on the rising edge of clk (clock gates and ring_clk flops are left out)
proc port_registers {} {
  set flops {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      dict set flops [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  set registers {}
  foreach {ends side} [list [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] \
      endpoint [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 20] startpoint] {
    foreach path $ends {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $flops $name]} {
        dict set registers $name [dict get $flops $name]
      }
    }
  }
  return $registers
}

# midway between the early and the late arrival, as the port budgets count it
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) == Inf} {
      error "no clock arrival at [get_full_name $pin]"
    }
  }
  expr {($early + $late) / 2}
}

set mean [mean_clock_arrival clk]
set registers [port_registers]
if {![dict size $registers]} {
  error "no register on a port path"
}
set out [open $::env(OUT) w]
puts $out "register\tarrival_ps\toff_mean_ps"
set offsets {}
set worst ""
dict for {name pin} $registers {
  set arrival [clock_arrival $pin]
  set off [expr {$arrival - $mean}]
  lappend offsets $off
  puts $out [format "%s\t%.1f\t%.1f" $name $arrival $off]
  if {$worst eq "" || abs($off) > abs([lindex $worst 1])} {
    set worst [list $name $off]
  }
}
close $out
set sorted [lsort -real $offsets]
set count [llength $sorted]
puts [format "PORT_REGISTERS %d mean %.1f ps off mean min %.1f p1 %.1f median %.1f p99 %.1f max %.1f worst %s %.1f" \
  $count $mean [lindex $sorted 0] [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count / 2}]] \
  [lindex $sorted [expr {$count - 1 - $count / 100}]] [lindex $sorted end] {*}$worst]
