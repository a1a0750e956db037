# each SRAM's clock lead for hold (its channel registers' early arrival less its own late one), the
# hold buffers and the hold slack at its inputs,
# on the routed block at one corner with sign-off's parasitics
# Environment: DB, SDC, LIBS, SPEF, OUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set file [open $::env(OUT) w]
puts $file "macro\tclock_ps\tfirst_register_ps\tlead_ps\tregisters\thold_buffers\tworst_hold_ps"
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock [get_property [pin_of [$macro findITerm clk]] arrival_max_rise]
  set registers {}
  set buffers 0
  set worst {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set slack [get_property [pin_of $iterm] slack_min]
    if {$slack ne "INF"} {
      lappend worst $slack
    }
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        dict set registers [$inst getName] [get_property [pin_of [$inst findITerm CLK]] arrival_min_rise]
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      if {[string match hold* [$inst getName]]} {
        incr buffers
      }
      set driver [driver_of [[$inst findITerm A] getNet]]
    }
  }
  if {![dict size $registers]} {
    error "no register found behind the inputs of [$macro getName]"
  }
  set first [tcl::mathfunc::min {*}[dict values $registers]]
  puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%d\t%.1f" [$macro getName] $clock $first [expr {$first - $clock}] \
    [dict size $registers] $buffers [tcl::mathfunc::min {*}$worst]]
}
close $file
puts "wrote $::env(OUT)"
