# Functional ECO on the released routed block: the patch's cones, the spare islands and the
# revision ties are placed on free sites with every start cell locked, then routed incrementally.
# Environment: ECO_PATCH (the patch from flow/eco_cones.py), ECO_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

# start cells and the pins of every net
# A net whose pins change in the ECO loses its wires and is routed again; the sum of its pin ids
# tells a swap of one pin for another apart from no change.
set fill_file [open $reports/start_fill.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $fill_file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $fill_file
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_file [open $reports/start_cells.txt w]
puts $start_file [join [lsort [dict keys $start_status]] "\n"]
close $start_file

proc net_pins {net} {
  set sum 0
  foreach iterm [$net getITerms] {
    incr sum [$iterm getId]
  }
  return "[$net getITermCount] $sum"
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# the changed cones, copied from the patched synthesis; dead gates removed
set ::env(PATCH) $::env(ECO_PATCH)
set ::env(REMOVED) $reports/removed_cells.txt
set ::env(ADDED) $reports/added_cells.txt
source $::env(DNR_ROOT)/flow/eco_patch.tcl
orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb

# spare islands and the revision ties
source $::env(DNR_ROOT)/flow/eco_spares.tcl

# legalize the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/eco_2_spares.odb

# wires of the changed nets
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set rerouted_file [open $reports/rerouted_nets.txt w]
puts $rerouted_file [join [lsort $rerouted] "\n"]
close $rerouted_file
puts "nets to route again: [llength $rerouted]"

global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb
