# worst endpoints of the routed block at one corner, on sign-off's extracted parasitics
# Environment: DB, SDC, LIBS, SPEF, CHECK (max or min), COUNT, OUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $master]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return register
  }
  return gate
}

set count $::env(COUNT)
set paths [find_timing_paths -path_delay $::env(CHECK) -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
if {![llength $paths]} {
  error "no timing paths found"
}
set file [open $::env(OUT) w]
puts $file "slack_ps\tstart\tstart_kind\tend\tend_kind\tstart_clock\tend_clock"
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $file [join [list [format %.1f [expr {[get_property $path slack]}]] \
    [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] "\t"]
}
close $file
puts "wrote [llength [lrange $paths 0 [expr {$count - 1}]]] paths to $::env(OUT)"
