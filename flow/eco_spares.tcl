# spare islands and revision ties on the routed block

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc logic_cell {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 0
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  expr {![string match FILLER_* [$inst getName]] && ![string match spare_* [$inst getName]]}
}

# island count
set logic_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 1115 "the block holds spare cells already ([$inst getName])"
  }
  incr logic_cells [logic_cell $inst]
}
if {[info exists ::env(SPARE_ISLANDS)]} {
  set target $::env(SPARE_ISLANDS)
} else {
  set target [expr {max(1, round(0.01 * $logic_cells / 14))}]
}

# areas kept free of spares
# Rows already stop at the macros' halos and at the keep-out. The channel mouths' soft
# blockages are avoided too, because the global router needs their tracks.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc subtract_interval {intervals left right} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$end <= $left || $right <= $start} {
      lappend result $interval
      continue
    }
    if {$start < $left} {
      lappend result [list $start $left]
    }
    if {$right < $end} {
      lappend result [list $right $end]
    }
  }
  return $result
}

proc intersect_intervals {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$start < $end} {
        lappend result [list $start $end]
      }
    }
  }
  return $result
}

# free stretches of each row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
set free {}
set usable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend rows $line $row
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$bottom < [$box yMax] && [$box yMin] < $top} {
      set intervals [subtract_interval $intervals $left $right]
    }
  }
  foreach interval $intervals {
    dict lappend free $line $interval
    set usable [expr {$usable + ([lindex $interval 1] - [lindex $interval 0]) * double($row_height)}]
  }
}
set usable [expr {$usable / $dbu / $dbu}]

# island masters, in two rows of similar width
set kinds {
  inv INVx2 2  buf BUFx2 2  nand2 NAND2x1 2  nor2 NOR2x1 2  aoi22 AOI22x1 1  oai22 OAI22x1 1
  xor2 XOR2x1 1  sdfh SDFHx1 1  tiehi TIEHIx1 1  tielo TIELOx1 1
}
set members {}
foreach {short cell count} $kinds {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 1101 "no master ${cell}_ASAP7_75t_R for the spare islands"
  }
  for {set n 1} {$n <= $count} {incr n} {
    lappend members [list $short $n $master [$master getWidth]]
  }
}
set island_rows {{} {}}
set island_widths {0 0}
foreach member [lsort -integer -decreasing -index 3 $members] {
  set line [expr {[lindex $island_widths 0] <= [lindex $island_widths 1] ? 0 : 1}]
  lset island_rows $line [concat [lindex $island_rows $line] [list $member]]
  lset island_widths $line [expr {[lindex $island_widths $line] + [lindex $member 3]}]
}
set half_width [expr {max([lindex $island_widths 0], [lindex $island_widths 1]) / 2}]

# Spots for an island in a box of the grid: pairs of rows that hold the island's width clear of
# blockages and macros, within the box, nearest the box's centre first, sampled every step.
# With a step of 0 only the nearest is returned. The free row area of the box comes first.
proc island_spots {free core_bottom row_height half_width left bottom right top step} {
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set first [expr {int(ceil(double($bottom - $core_bottom) / $row_height))}]
  set last [expr {int(floor(double($top - $core_bottom) / $row_height)) - 1}]
  set area 0.0
  set spots {}
  set previous {}
  for {set line $first} {$line <= $last} {incr line} {
    set here {}
    if {[dict exists $free $line]} {
      set here [intersect_intervals [dict get $free $line] [list [list $left $right]]]
    }
    foreach interval $here {
      set area [expr {$area + ([lindex $interval 1] - [lindex $interval 0]) * double($row_height)}]
    }
    set y [expr {$core_bottom + $line * $row_height}]
    foreach interval [intersect_intervals $previous $here] {
      set start [expr {[lindex $interval 0] + $half_width}]
      set end [expr {[lindex $interval 1] - $half_width}]
      if {$start > $end} {
        continue
      }
      set nearest [expr {round(min(max($centre_x, $start), $end))}]
      set xs [list $nearest]
      if {$step > 0} {
        for {set x [expr {$nearest - $step}]} {$x >= $start} {incr x -$step} {
          lappend xs $x
        }
        for {set x [expr {$nearest + $step}]} {$x <= $end} {incr x $step} {
          lappend xs $x
        }
      }
      foreach x $xs {
        lappend spots [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x [expr {$line - 1}]]
      }
    }
    set previous $here
  }
  set spots [lsort -real -index 0 $spots]
  if {$step == 0} {
    set spots [lrange $spots 0 0]
  }
  list $area $spots
}

# Each box whose free row area is at least a quarter of its own takes an island.
proc grid_points {columns lines core free row_height half_width step} {
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $lines}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {round([$core xMin] + $column * $pitch_x)}]
      set right [expr {round([$core xMin] + ($column + 1) * $pitch_x)}]
      set bottom [expr {round([$core yMin] + $line * $pitch_y)}]
      set top [expr {round([$core yMin] + ($line + 1) * $pitch_y)}]
      lassign [island_spots $free [$core yMin] $row_height $half_width $left $bottom $right $top $step] area spots
      if {[llength $spots] > 0 && $area >= 0.25 * ($right - $left) * ($top - $bottom)} {
        lappend points [list $column $line $spots]
      }
    }
  }
  return $points
}

# grid pitch
# The pitch starts from the usable area per island. Nearby grids are tried as well, and the
# squarest of those within 3% of the target count is taken, else the one nearest it.
set pitch [expr {sqrt($usable / $target)}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set start_x [expr {max(1, round($core_width / $pitch))}]
set start_y [expr {max(1, round($core_height / $pitch))}]
set tolerance [expr {max(1, round(0.03 * $target))}]
set best {}
for {set columns [expr {max(1, $start_x - 2)}]} {$columns <= $start_x + 2} {incr columns} {
  for {set lines [expr {max(1, $start_y - 2)}]} {$lines <= $start_y + 2} {incr lines} {
    set pitch_x [expr {$core_width / $columns}]
    set pitch_y [expr {$core_height / $lines}]
    if {$pitch_x > 50.0 || $pitch_y > 50.0} {
      continue
    }
    set count [llength [grid_points $columns $lines $core $free $row_height $half_width 0]]
    set cost [list [expr {max(abs($count - $target) - $tolerance, 0)}] [expr {abs(log($pitch_x / $pitch_y))}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
        ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
      set best [concat $cost $columns $lines]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 1102 "no island grid under 50 um pitch for $target islands"
}
lassign $best -> -> columns lines
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $lines}]
set points [grid_points $columns $lines $core $free $row_height $half_width $dbu]
utl::info FLW 1103 [format "%d logic cells, %.0f um2 usable, %d islands targeted, %d placed on a %d x %d grid of %.2f x %.2f um" \
  $logic_cells $usable $target [llength $points] $columns $lines $pitch_x $pitch_y]

# supplies
set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    dict lappend supplies [$net getSigType] $net
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
    utl::error FLW 1104 "expected one $type net, found [expr {[dict exists $supplies $type] ? [llength [dict get $supplies $type]] : 0}]"
  }
}

proc connect_supplies {inst supplies} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [lindex [dict get $supplies $type] 0]
    }
  }
}

# An island's cells go side by side on its two rows, centred on the spot. The locations are
# kept, so that the legalizer's moves can be measured.
proc place_island {cells island_rows rows spot} {
  lassign $spot -> x row_index
  set locations {}
  set index 0
  foreach members $island_rows offset {0 1} {
    set row_width 0
    foreach member $members {
      incr row_width [lindex $member 3]
    }
    set cursor [expr {$x - $row_width / 2}]
    set row {}
    foreach candidate [dict get $rows [expr {$row_index + $offset}]] {
      set box [$candidate getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax]} {
        set row $candidate
      }
    }
    set origin [$row getOrigin]
    set spacing [$row getSpacing]
    foreach member $members {
      set inst [lindex $cells $index]
      set sites [expr {round(double($cursor - [lindex $origin 0]) / $spacing)}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[lindex $origin 0] + $sites * $spacing}] [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      lappend locations [$inst getLocation]
      incr cursor [lindex $member 3]
      incr index
    }
  }
  return $locations
}

# The legalizer keeps cells out of an inclusive region unless they are in its group, so an
# island inside a channel joins the channel's group.
set region_groups {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "INCLUSIVE" || [llength [$region getGroups]] == 0} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

proc spot_group {region_groups core_bottom row_height spot} {
  lassign $spot -> x row_index
  set y [expr {$core_bottom + ($row_index + 1) * $row_height}]
  foreach region_group $region_groups {
    lassign $region_group left bottom right top group
    if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
      return $group
    }
  }
  return NULL
}

# islands
set islands {}
set created {}
set index 0
foreach point $points {
  lassign $point column line spots
  set prefix [format spare_%03d $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie0]
  set cells {}
  foreach members $island_rows {
    foreach member $members {
      lassign $member short n master
      set inst [odb::dbInst_create $block $master ${prefix}_${short}_$n]
      connect_supplies $inst $supplies
      lappend cells $inst
      dict incr created [$master getName]
    }
  }

  # Later spots keep the first spot's region, since the group holds its cells inside it.
  set group [spot_group $region_groups [$core yMin] $row_height [lindex $spots 0]]
  if {$group ne "NULL"} {
    foreach inst $cells {
      $group addInst $inst
    }
  }
  set alike {}
  foreach spot $spots {
    if {[spot_group $region_groups [$core yMin] $row_height $spot] eq $group} {
      lappend alike $spot
    }
  }

  # tie-off
  # The flop's clock is tied too, which keeps it off the clock tree.
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[string match TIELO* $master_name] && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  set locations [place_island $cells $island_rows $rows [lindex $alike 0]]
  dict set islands $index [dict create column $column line $line cells $cells spots $alike \
    tried [list [lindex $alike 0]] locations $locations]
  incr index
}

# revision ties
# Each bit's tie gets a tie of the other value beside it with its output open, so that a
# metal change can set the bit either way. The bit is read from the tie's net, else its name.
set revision_ties {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $master_name] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![string match *u_revision* [$inst getName]] && ![string match *u_revision* $net_name]} {
    continue
  }
  if {$net eq "NULL"} {
    utl::error FLW 1106 "revision tie [$inst getName] drives no net"
  }
  if {![regexp {\[([0-9]+)\\?\][^\[]*$} $net_name -> bit] &&
      ![regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> bit]} {
    utl::error FLW 1107 "cannot tell the revision bit of [$inst getName] (net $net_name)"
  }
  if {[dict exists $revision_ties $bit]} {
    utl::error FLW 1108 "two ties for revision bit $bit: [$inst getName] and [[lindex [dict get $revision_ties $bit] 0] getName]"
  }
  dict set revision_ties $bit [list $inst $net]
}
if {[lsort -integer [dict keys $revision_ties]] ne {0 1 2 3}} {
  utl::error FLW 1109 "expected ties for revision bits 0 to 3, found bits [lsort -integer [dict keys $revision_ties]]"
}

foreach bit {0 1 2 3} {
  lassign [dict get $revision_ties $bit] tie net
  set master_name [[$tie getMaster] getName]
  if {[string match TIELO* $master_name]} {
    set other [$db findMaster [string map {TIELO TIEHI} $master_name]]
  } else {
    set other [$db findMaster [string map {TIEHI TIELO} $master_name]]
  }
  if {$other eq "NULL"} {
    utl::error FLW 1118 "no tie of the other value for $master_name"
  }
  set spare [odb::dbInst_create $block $other spare_revision_$bit]
  set box [$tie getBBox]
  $spare setOrient [$tie getOrient]
  $spare setLocation [$box xMax] [$box yMin]
  $spare setPlacementStatus PLACED
  if {[$tie getGroup] ne "NULL"} {
    [$tie getGroup] addInst $spare
  }
  connect_supplies $spare $supplies
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  dict incr created [$other getName]
  set loads [expr {[llength [$net getITerms]] - 1}]
  utl::info FLW 1110 "revision bit $bit: $master_name [$tie getName] on [$net getName] ($loads loads), spare [$other getName] beside it"
}

# legalize the spares alone
# Every other cell is held, whatever the caller has locked, and gets its own status back after.
# Among dense logic the legalizer scatters an island over tens of microns, so an island whose
# cells moved more than 5 um is tried again at the next spot of its box at least 5 um from those
# tried, for up to six rounds, and the best try is kept.
set held {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc island_moves {island} {
  set moves 0
  foreach inst [dict get $island cells] location [dict get $island locations] {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set moves [expr {max($moves, abs($new_x - $x) + abs($new_y - $y))}]
  }
  return $moves
}

set limit [expr {5 * $dbu}]
for {set round 0} {$round <= 6} {incr round} {
  detailed_placement
  set scattered {}
  dict for {index island} $islands {
    set moves [island_moves $island]
    dict set islands $index results [concat [dict get [dict merge {results {}} $island] results] \
      [list [list $moves [lindex [dict get $island tried] end]]]]
    if {$moves > $limit} {
      lappend scattered $index
    }
  }
  utl::info FLW 1116 "legalization round $round: [llength $scattered] islands moved over 5 um"
  if {[llength $scattered] == 0 || $round == 6} {
    break
  }
  foreach index $scattered {
    set island [dict get $islands $index]
    set next {}
    foreach spot [dict get $island spots] {
      set clear 1
      foreach tried [dict get $island tried] {
        if {hypot([lindex $spot 1] - [lindex $tried 1], ([lindex $spot 2] - [lindex $tried 2]) * $row_height) < $limit} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set next $spot
        break
      }
    }
    if {$next eq ""} {
      continue
    }
    dict set islands $index tried [concat [dict get $island tried] [list $next]]
    dict set islands $index locations [place_island [dict get $island cells] $island_rows $rows $next]
  }
}

# best try of the islands still scattered
set replaced 0
dict for {index island} $islands {
  set best_try [lindex [lsort -integer -index 0 [dict get $island results]] 0]
  if {[island_moves $island] > [lindex $best_try 0]} {
    dict set islands $index locations [place_island [dict get $island cells] $island_rows $rows [lindex $best_try 1]]
    incr replaced
  }
}
if {$replaced > 0} {
  detailed_placement
}
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
set worst_moves 0
dict for {index island} $islands {
  set worst_moves [expr {max($worst_moves, [island_moves $island])}]
}
utl::info FLW 1117 [format "%d islands went back to their best try; largest move in an island %.2f um" \
  $replaced [expr {double($worst_moves) / $dbu}]]

# island grid, north row first
set map [dict create]
dict for {index island} $islands {
  dict set map [dict get $island column],[dict get $island line] [format %03d $index]
}
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    if {[dict exists $map $column,$line]} {
      append text " [dict get $map $column,$line]"
    } else {
      append text "   ."
    }
  }
  utl::info FLW 1105 [format "grid line %2d, y %6.2f um:%s" $line \
    [expr {([$core yMin] + ($line + 0.5) * $pitch_y * $dbu) / $dbu}] $text]
}

# spare cells by type
foreach master_name [lsort [dict keys $created]] {
  utl::info FLW 1111 [format "%-22s %5d" $master_name [dict get $created $master_name]]
}
utl::info FLW 1112 "[dict size $islands] islands, [tcl::mathop::+ {*}[dict values $created]] spare cells"

# largest distance from a logic cell to an island centre
set centres {}
dict for {index island} $islands {
  set sum_x 0.0
  set sum_y 0.0
  set cells [dict get $island cells]
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}
set worst 0.0
set worst_inst ""
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach {centre_x centre_y} $centres {
    set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_inst [$inst getName]
  }
}
set worst [expr {sqrt($worst) / $dbu}]
utl::info FLW 1113 [format "largest distance to an island: %.2f um at %s" $worst $worst_inst]
if {$worst > 35.0} {
  utl::warn FLW 1114 [format "a logic cell lies %.2f um from its nearest island, over 35 um" $worst]
}
