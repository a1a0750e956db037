# Fill after the ECO: every start filler that no new cell covers goes back under its own name and
# place, and the gaps left beside new cells get new fillers.
# Environment: ECO_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_repair.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)

# cells by row, as x ranges
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# start fill that is still free
set restored 0
set dropped {}
set fill_file [open $reports/start_fill.txt]
while {[gets $fill_file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach range [dict get $rows $y] {
      lassign $range low high
      if {$low < $x_end && $high > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend dropped $name
  }
}
close $fill_file
set dropped_file [open $reports/removed_fill.txt w]
puts $dropped_file [join $dropped "\n"]
close $dropped_file
puts "start fillers restored: $restored, under new cells: [llength $dropped]"

# every cell that the ECO added but spares and fill: the cones, hold and repair buffers
set start_cells [dict create]
set start_file [open $reports/start_cells.txt]
foreach name [split [string trim [read $start_file]] "\n"] {
  dict set start_cells $name 1
}
close $start_file
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match spare_* $name]
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $name
  }
}
set added_file [open $reports/eco_cells.txt w]
puts $added_file [join [lsort $added] "\n"]
close $added_file
puts "cells added by the ECO, spares and fill aside: [llength $added]"

# the gaps
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
