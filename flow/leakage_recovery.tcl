# leakage recovery after global route
# At SS and 100 C an SLVT cell leaks about six times its LVT twin. SLVT cells off the clock
# network whose setup slack is above a margin take their LVT twin, which has the same footprint
# and pins, so the guides stay valid. The cells of each path that then falls under the setup
# margin, or under the hold margin, go back. LVT to RVT as well saved only a further tenth of the
# leakage and cost 4 ps of setup.
set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(LEAKAGE_SLACK_MARGIN_PS)
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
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

# SLVT cells with slack take their twins
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch] || [on_clock_network $inst]} {
    continue
  }
  set twin [$db findMaster [regsub {_SL$} $name _L]]
  if {$twin eq "NULL" || [output_slack $inst] < $setup_margin} {
    continue
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] $name
}

# paths under a margin give their cells back
set restored 0
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]
  lappend ends {*}[find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swapped $inst_name]} {
        [$block findInst $inst_name] swapMaster [$db findMaster [dict get $swapped $inst_name]]
        dict unset swapped $inst_name
        incr changed
      }
    }
  }
  incr restored $changed
  if {$changed == 0} {
    break
  }
}
# weaker drivers near the slew limit go back too
# The kit's cells allow 320 ps; routing and extraction add some, so 80% of it is kept here.
set slew_limit 256
foreach inst_name [dict keys $swapped] {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] slew_max] > $slew_limit} {
      $inst swapMaster [$db findMaster [dict get $swapped $inst_name]]
      dict unset swapped $inst_name
      incr restored
      break
    }
  }
}
utl::info FLW 960 "[dict size $swapped] SLVT cells took their LVT twins, $restored went back"
report_wns
report_tns
