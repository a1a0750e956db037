# Routed repair after the ECO's route, over every end under the released flow's margins
# Environment: ECO_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb eco_0_start.sdc
set block [ord::get_db_block]

# The router also moves wires and clock trunks that the ECO never touched, so no end is taken as
# unchanged. Start cells stay where they are: hold buffers take free sites.
set start_status [dict create]
set start_file [open $::env(ECO_REPORTS)/start_cells.txt]
foreach name [split [string trim [read $start_file]] "\n"] {
  dict set start_status $name 1
}
close $start_file
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

set_propagated_clock [all_clocks]
source $::env(DNR_ROOT)/tools/eco_routed_repair.tcl

foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb
