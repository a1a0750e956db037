# pin sides
# Ingress on the west edge below the SRAM row, both egress streams on the east edge above the
# keep-out, the ring on the north edge east of the SRAM row, and clocks, resets and scan on the
# south edge west of the keep-out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set keepout 25.0
set clearance 2.0

set row_bottom $die_top
set row_right $die_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu))}]
    set row_right [expr {max($row_right, [$box xMax] / double($dbu))}]
  }
}

set groups {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match in_* $name]} {
    dict lappend groups west $name
  } elseif {[string match col_* $name] || [string match hist_* $name]} {
    dict lappend groups east $name
  } elseif {[string match ring_rx_* $name] || [string match ring_tx_* $name]} {
    dict lappend groups north $name
  } elseif {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } else {
    dict lappend groups south $name
  }
}

set west_region [format "left:%.3f-%.3f" [expr {$die_bottom + $clearance}] [expr {$row_bottom - $clearance}]]
set east_region [format "right:%.3f-%.3f" [expr {$die_bottom + $keepout + $clearance}] [expr {$die_top - $clearance}]]
set north_region [format "top:%.3f-%.3f" [expr {$row_right + $clearance}] [expr {$die_right - $clearance}]]
set south_region [format "bottom:%.3f-%.3f" [expr {$die_left + $clearance}] [expr {$die_right - $keepout - $clearance}]]

set_io_pin_constraint -pin_names [dict get $groups west] -region $west_region
set_io_pin_constraint -pin_names [dict get $groups east] -region $east_region
set_io_pin_constraint -pin_names [dict get $groups north] -region $north_region
set_io_pin_constraint -pin_names [dict get $groups south] -region $south_region

# Release 1.1 keeps every signal pin where release 1.0 placed it, so that the partition takes it
# unchanged. The positions are generated from the 1.0 layout (make pins-release-1.0).
source [file join [file dirname [info script]] pins_release_1.0.tcl]
