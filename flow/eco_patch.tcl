# functional patch on the routed block: new cones in, dead gates out

# The layout tool starts with an empty auto_path, so the system's Tcl library is added.
if {[info exists ::env(TCLLIBPATH)]} {
  lappend auto_path {*}$::env(TCLLIBPATH)
}
lappend auto_path /usr/share/tcltk
package require json

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(DB)
}
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

set stream [open $::env(PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1301 "the patch names net $name, which the block lacks"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# supplies
set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    dict lappend supplies [$net getSigType] $net
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
    utl::error FLW 1302 "expected one $type net"
  }
}

# new nets
set nets_added 0
foreach name [dict get $patch nets] {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1303 "net $name of the patch exists already"
  }
  odb::dbNet_create $block $name
  incr nets_added
}

# new cells
set added {}
set new_cells {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 1304 "no master [dict get $cell master] for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1305 "cell $name of the patch exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1306 "$name ([$master getName]) has no pin $pin"
    }
    $iterm connect [find_net $block $net_name]
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [lindex [dict get $supplies $type] 0]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1307 "input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
  lappend added $name
  dict set new_cells $name 1
}

# endpoint pins onto the new cones
set seeds {}
foreach endpoint [dict get $patch endpoints] {
  set net [find_net $block [dict get $endpoint net]]
  if {[dict get $endpoint kind] eq "output"} {
    set bterm [$block findBTerm [dict get $endpoint port]]
    if {$bterm eq "NULL"} {
      utl::error FLW 1308 "no port [dict get $endpoint port]"
    }
    set old [$bterm getNet]
    $bterm connect $net
  } else {
    set inst [$block findInst [dict get $endpoint instance]]
    if {$inst eq "NULL"} {
      utl::error FLW 1309 "no cell [dict get $endpoint instance]"
    }
    set iterm [$inst findITerm [dict get $endpoint pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  if {$old ne "NULL" && $old ne $net} {
    set driver [driver_of $old]
    if {$driver ne "NULL"} {
      lappend seeds [[$driver getInst] getName]
    }
  }
}

# placement of the new cells
# The patch lists every cell after its loads, so that each one goes beside the pins it drives,
# or beside its other pins where it drives no placed cell. The legalizer moves them later.
foreach name $added {
  set inst [$block findInst $name]
  set loads {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_cells [$other_inst getName]] && ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      if {[$other_inst isBlock]} {
        set box [$other getBBox]
      }
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads $point
      } else {
        lappend others $point
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        lappend loads $point
      } else {
        lappend others $point
      }
    }
  }
  set points [expr {[llength $loads] ? $loads : $others}]
  if {[llength $points] == 0} {
    set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set master [$inst getMaster]
  set x [expr {round($x / double([llength $points]) - [$master getWidth] / 2.0)}]
  set y [expr {round($y / double([llength $points]) - [$master getHeight] / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# sweep of the old cones
# Only gates are taken: a cell with a clock pin (register, clock gate), a macro, tap, fill,
# a spare or a dont-touch cell stays even without loads.
proc removable {inst new_cells} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  if {[dict exists $new_cells [$inst getName]] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set nets_removed 0
set seeds [lsort -unique $seeds]
while {[llength $seeds]} {
  set inst [$block findInst [lindex $seeds 0]]
  set seeds [lrange $seeds 1 end]
  if {$inst eq "NULL" || ![removable $inst $new_cells] || ![is_dead $inst]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr nets_removed
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[$driver getInst] getName] ni $seeds} {
      lappend seeds [[$driver getInst] getName]
    }
  }
}

# Output ports take their own names again once the old nets are gone.
foreach endpoint [dict get $patch endpoints] {
  if {[dict get $endpoint kind] eq "output" && [$block findNet [dict get $endpoint port]] eq "NULL"} {
    [find_net $block [dict get $endpoint net]] rename [dict get $endpoint port]
  }
}

# check of the new cells
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1310 "input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}

utl::info FLW 1311 "patch: [llength $added] cells and $nets_added nets added,\
 [llength [dict get $patch endpoints]] endpoint pins moved, [llength $removed] dead cells and $nets_removed nets removed"

set stream [open $::env(ADDED) w]
puts -nonewline $stream [join [concat [lsort $added] {{}}] "\n"]
close $stream
set stream [open $::env(REMOVED) w]
puts -nonewline $stream [join [concat [lsort $removed] {{}}] "\n"]
close $stream

if {[info exists ::env(DB_OUT)]} {
  write_db $::env(DB_OUT)
}
