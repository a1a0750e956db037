# placement guides of the units, for the global placer only
# The derivative's floorplan follows its data flow: the lanes in a row under the normal-depth and
# color B channels that feed them, lane 0 to the last from west to east, the normalizer under the
# lanes, egress east of them above the keep-out, next to the egress pins, and the ring node at the east end
# of the SRAM row under the ring pins, except for its core side (the settings registers and the
# synchronizers of the core clock): held in the corner, the settings missed the clock by 400 ps at
# placement on their way to the lanes. Ingress, temporal and variance are left to the placer, which
# puts them under the moments and color A banks. Each guide is an inclusive region that holds its
# unit's cells; other cells may share it. The sizes come from the core, the SRAM row and the lane
# count, all read from the database. flow/unit_guides_remove.tcl takes the guides off after global
# placement, so that resizing, repair buffers and the clock tree are placed free of them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
# the monitor's keep-out in the south-east corner, 25 um square
set keepout_top [expr {[$die yMin] + round(25.0 * $dbu)}]

# the SRAM row and the west edge of the normal-depth buffer
set row_bottom [$core yMax]
set row_right [$core xMin]
set nd_left ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
  if {[regexp {nd_even} [$inst getName]]} {
    set nd_left [$box xMin]
  }
}
if {$nd_left eq ""} {
  utl::error FLW 941 "no even bank of the normal-depth buffer"
}

# the rows' halo around the macros, as the channel regions keep it
set channel [$block findRegion channel_nd]
if {$channel eq "NULL"} {
  utl::error FLW 945 "no channel region of the normal-depth buffer"
}
set halo [expr {[[lindex [$channel getBoundaries] 0] yMin] - $row_bottom}]

# units by instance name
set lanes {}
set members {}
set normalize_area 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  # the database keeps the brackets of generate names escaped
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    dict lappend members lane_$lane $inst
    dict incr lanes $lane [expr {[$master getWidth] * [$master getHeight]}]
  } elseif {[string match u_window.* $name] || [string match u_ring_node.u_core.* $name]
            || ![string match *.* $name]} {
    dict lappend members window $inst
  } elseif {[string match u_normalize.* $name]} {
    dict lappend members normalize $inst
    set normalize_area [expr {$normalize_area + [$master getWidth] * [$master getHeight]}]
  } elseif {[string match u_egress.* $name]} {
    dict lappend members egress $inst
  } elseif {[string match u_ring_node.* $name] && ![string match u_ring_node.u_core.* $name]} {
    dict lappend members ring_node $inst
  }
}
set lane_count [dict size $lanes]
foreach name {window normalize egress ring_node} {
  if {$lane_count == 0 || ![dict exists $members $name]} {
    utl::error FLW 942 "the lanes or $name have no cells"
  }
}

# The lanes stand in a row under the normal-depth and color B banks, from the normal-depth bank to
# the east end of the row, in the upper part of the strip that their cells fill at the placement
# density. The window sits in the middle of the row, just under the banks, with the top level's
# cells (most of them select the window's pixels for the lanes) and the ring node's core side, whose
# settings registers feed every lane. The normalizer, which takes the sums of every lane, sits under
# the middle of the row, as wide as its cells fill there, and egress at the east end above the keep-out. Full-height lane columns
# spread the far lanes 150 um from the window and squeezed the temporal unit into the west, and
# both missed the clock by 150 to 270 ps at placement. With the normalizer east of the row, lane
# 0's sums missed it by 127 ps, and a region as wide as two lanes pushed the temporal unit apart.
set south [$core yMin]
set top [expr {$row_bottom - $halo}]
set lane_width [expr {($row_right - $nd_left) / $lane_count}]
set largest [tcl::mathfunc::max {*}[dict values $lanes]]
set lane_height [expr {$largest / ($::env(PLACE_DENSITY) * $lane_width)}]
set boxes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set left [expr {$nd_left + $lane * $lane_width}]
  dict set boxes lane_$lane [list $left [expr {$top - $lane_height}] [expr {$left + $lane_width}] $top]
}
set centre [expr {($nd_left + $row_right) / 2}]
dict set boxes window [list [expr {$centre - $lane_width}] [expr {$top - round(40.0 * $dbu)}] \
  [expr {$centre + $lane_width}] $top]
set normalize_height [expr {$top - $lane_height - $south}]
set normalize_width [expr {$normalize_area / ($::env(PLACE_DENSITY) * $normalize_height)}]
dict set boxes normalize [list [expr {$centre - $normalize_width / 2}] $south \
  [expr {$centre + $normalize_width / 2}] [expr {$top - $lane_height}]]
dict set boxes egress [list [expr {$row_right - $lane_width / 2}] $keepout_top [$core xMax] $top]
dict set boxes ring_node [list [expr {$row_right + $halo}] $row_bottom [$core xMax] [$core yMax]]

foreach {name box} $boxes {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block guide_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
  set group [odb::dbGroup_create $region guide_$name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  utl::info FLW 943 [format "guide %s: %d cells in %.1f to %.1f, %.1f to %.1f um" $name \
    [llength [dict get $members $name]] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
