# test enables of the inferred clock gates
# Synthesis ties them low, and the floorplan's tie repair gives each pin a tie cell. Scan shift
# must clock the flops behind these gates, so the pins move to scan_en and the idle ties go.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }

  if {$net ne "NULL" && [$net getSigType] ni {GROUND POWER}} {
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq ""} {
      utl::error FLW 951 "[$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    }
    dict set tie_nets [$tie getName] $net
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr joined
}

# ties left without loads
set removed 0
dict for {name net} $tie_nets {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 952 "$joined inferred clock gates joined to scan_en, $removed tie cells removed"
