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
set release_pins [file join [file dirname [info script]] pins_release_1.0.tcl]
set pins {}
set release_width 0
set release_height 0
set pins_file [open $release_pins]
foreach line [split [read $pins_file] "\n"] {
  if {[regexp {^fixed_pin \{([^\}]+)\} (M[0-9]) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$} $line -> name layer x1 y1 x2 y2]} {
    lappend pins [list $name $layer $x1 $y1 $x2 $y2]
    set release_width [expr {max($release_width, $x2)}]
    set release_height [expr {max($release_height, $y2)}]
  }
}
close $pins_file
if {[llength $pins] == 0} {
  utl::error FLW 931 "no pin positions in $release_pins"
}

if {[$die xMax] == $release_width && [$die yMax] == $release_height} {
  source $release_pins
} else {
  # A die of another size (the four-lane derivative) takes the same pins in the same order on the
  # same edges and layers: each pin's centre is scaled along its edge by the ratio of the edge
  # lengths and moved to the nearest free track of its layer.
  set width [$die xMax]
  set height [$die yMax]
  set taken {}
  foreach pin $pins {
    lassign $pin name layer x1 y1 x2 y2
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$x1 == 0 || $x2 == $release_width} {
      set along y
      set centre [expr {($y1 + $y2) / 2.0 * $height / $release_height}]
      set lines [$grid getGridY]
    } elseif {$y1 == 0 || $y2 == $release_height} {
      set along x
      set centre [expr {($x1 + $x2) / 2.0 * $width / $release_width}]
      set lines [$grid getGridX]
    } else {
      utl::error FLW 932 "pin $name of $release_pins is on no die edge"
    }
    # the layer's tracks have one pitch, as the kit's track patterns give for M4 to M6
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    set track [expr {round(($centre - $origin) / $step)}]
    set edge [expr {$x1 == 0 ? "west" : ($x2 == $release_width ? "east" : ($y1 == 0 ? "south" : "north"))}]
    for {set offset 0} {$offset < 50} {incr offset} {
      set found 0
      foreach candidate [list [expr {$track + $offset}] [expr {$track - $offset}]] {
        if {![dict exists $taken $edge $layer $candidate]} {
          set track $candidate
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    dict set taken $edge $layer $track 1
    set centre [expr {$origin + $track * $step}]
    if {$along eq "y"} {
      set half [expr {($y2 - $y1) / 2}]
      set y1 [expr {$centre - $half}]
      set y2 [expr {$centre + $half}]
      if {$x2 == $release_width} {
        set x1 [expr {$width - ($release_width - $x1)}]
        set x2 $width
      }
    } else {
      set half [expr {($x2 - $x1) / 2}]
      set x1 [expr {$centre - $half}]
      set x2 [expr {$centre + $half}]
      if {$y2 == $release_height} {
        set y1 [expr {$height - ($release_height - $y1)}]
        set y2 $height
      }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 933 "no port $name for the pin of $release_pins"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 934 [format "%d pins of release 1.0 scaled to the %.2f x %.2f um die" [llength $pins] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
}
