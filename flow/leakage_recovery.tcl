# leakage recovery after global route
# At SS and 100 C an SLVT cell leaks about six times its LVT twin, and an LVT cell about seven
# times its RVT twin. Cells off the clock network whose setup slack is above a margin take the
# twin one threshold higher, which has the same footprint and pins, so the guides stay valid.
# Registers count the slack at their data input too. The cells of each path that then falls
# under the setup margin, or under the hold margin, go back.
set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(LEAKAGE_SLACK_MARGIN_PS)
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc cell_slack {inst} {
  set worst 1e9
  set register [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] || ($register && [[$iterm getMTerm] getName] eq "D")} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  string match ICG* [[$inst getMaster] getName]
}

# cells with slack take their twins
# A path whose cells all take the slower twin loses about a quarter of its delay. Cells go in
# passes, those with the most slack for their path's delay first, and each pass ends with the
# cells of every path under a margin going back, so fewer come back in all. SLVT cells go first:
# each saves six times what an LVT cell does, and when both went in the same passes, the LVT
# cells took the slack and 2,000 fewer SLVT cells stayed up. A cell goes up one threshold at most:
# with a step in each pass, cells that went back took both steps back, and 650 more SLVT cells
# stayed.
set ::swapped {}
set restored 0
set period [get_property [get_clocks clk] period]

proc swap_pass {share setup_margin period pattern suffix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $pattern $name] || [$inst isDoNotTouch] || [on_clock_network $inst]
        || ([dict size $::swapped] && [dict exists $::swapped [get_full_name [get_cells [$inst getName]]]])} {
      continue
    }
    set twin [$db findMaster [regsub $pattern $name $suffix]]
    set slack [cell_slack $inst]
    if {$twin eq "NULL" || $slack < $setup_margin + $share * ($period - $slack)} {
      continue
    }
    $inst swapMaster $twin
    dict set ::swapped [get_full_name [get_cells [$inst getName]]] [list $inst $name]
    incr count
  }
  return $count
}

# paths under a margin give their cells back
# Cells of the pass under way go back first, so that a later pass does not undo an earlier one's
# cells when its own suffice; the others go back only on paths that have none of them.
proc restore_pass {setup_margin hold_margin pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set restored 0
  for {set round 1} {$round <= 100} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
      -endpoint_path_count 4]
    lappend ends {*}[find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
      -endpoint_path_count 4]
    set changed 0
    foreach end $ends {
      set own {}
      set other {}
      foreach pin [[$end path] pins] {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::swapped $inst_name]} {
          if {[regexp $pattern [lindex [dict get $::swapped $inst_name] 1]]} {
            lappend own $inst_name
          } else {
            lappend other $inst_name
          }
        }
      }
      foreach inst_name [expr {[llength $own] ? $own : $other}] {
        if {[dict exists $::swapped $inst_name]} {
          lassign [dict get $::swapped $inst_name] inst name
          $inst swapMaster [$db findMaster $name]
          dict unset ::swapped $inst_name
          incr changed
        }
      }
    }
    incr restored $changed
    if {$changed == 0} {
      return $restored
    }
  }
  utl::error FLW 962 "paths under the margin still gave cells back after 100 rounds"
}

foreach {from pattern suffix} {SLVT _SL$ _L LVT _L$ _R} {
  foreach share {0.25 0.1 0.0} {
    set count [swap_pass $share $setup_margin $period $pattern $suffix]
    set back [restore_pass $setup_margin $hold_margin $pattern]
    incr restored $back
    utl::info FLW 961 "$from pass at [expr {int($share * 100)}]% of path delay: $count cells took the twin one threshold higher, $back went back"
  }
}

# weaker drivers near the slew limit go back too
# The kit's cells allow 320 ps; routing and extraction add some, so 80% of it is kept here.
set slew_limit 256
dict for {inst_name swap} $::swapped {
  lassign $swap inst name
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] > $slew_limit} {
      $inst swapMaster [$db findMaster $name]
      dict unset ::swapped $inst_name
      incr restored
      break
    }
  }
}
set kept {}
dict for {inst_name swap} $::swapped {
  lassign $swap inst name
  set now [expr {[string match *_R [[$inst getMaster] getName]] ? "RVT" : "LVT"}]
  dict incr kept "[expr {[string match *_SL $name] ? "SLVT" : "LVT"}] to $now"
}
utl::info FLW 960 "kept [join [lmap {step count} $kept {string cat "$count $step"}] {, }]; $restored went back"
report_wns
report_tns
