# clk arrival at every clock sink or each SRAM's lead over its channel registers, at one corner
# Environment: DB, SDC, LIBS, SPEF, SINKS or LEADS (written), SRAM_AT_ROOT (a macro whose clock pin
# moves to the clock port, for the bad input), SPARES (spare cells left out, one name a line)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A pin that the clock does not reach has no arrival, which stops the check.
proc arrival {iterm property} {
  set value [get_property [get_pins [pin_name $iterm]] $property]
  if {![string is double -strict $value] || abs($value) == Inf} {
    error "no clock arrival at [pin_name $iterm]"
  }
  return $value
}

if {[info exists ::env(SRAM_AT_ROOT)] && $::env(SRAM_AT_ROOT) ne ""} {
  set moved [$block findInst $::env(SRAM_AT_ROOT)]
  if {$moved eq "NULL" || ![[$moved getMaster] isBlock]} {
    error "no SRAM macro $::env(SRAM_AT_ROOT)"
  }
  set clock_pin [$moved findITerm clk]
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm clk] getNet]
  puts "clock pin of $::env(SRAM_AT_ROOT) moved to the clk port"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# clock sinks, by a walk from each clock port through buffers, inverters and clock gates
# A clock that reaches any other pin stops the check, since its sinks would be incomplete.
set sinks {}
set reached {}
foreach clock {clk ring_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && $pin eq "clk"} {
          set kind sram
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          set kind gate
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
          set kind register
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
          continue
        } else {
          error "$clock reaches [$inst getName]/$pin ($master), neither a clock pin nor a buffer"
        }
        dict set reached [$inst getName] $clock
        if {$clock eq "clk"} {
          lappend sinks [list $kind $iterm]
        }
      }
    }
    set nets $next
  }
}

# spare cells whose outputs drive nothing, found by the check's own reading of this database
set spares {}
set spares_file [open $::env(SPARES)]
foreach name [split [string trim [read $spares_file]] "\n"] {
  # the database keeps bus brackets in names escaped
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "spare cell $name is not in $::env(DB)"
  }
  dict set spares [$inst getName] 1
}
close $spares_file
puts "left out [dict size $spares] spare cells"

# every register, clock gate and SRAM but the spares must hang on one of the clocks
set unreached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $spares [$inst getName]]} {
    continue
  }
  if {([[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} $master]) && ![dict exists $reached [$inst getName]]} {
    lappend unreached "[$inst getName] ($master)"
  }
}
if {[llength $unreached]} {
  error "[llength $unreached] clock sinks reached by neither clock: [lrange $unreached 0 9]"
}

# SRAM leads: the channel registers' early arrival less the macro's late one, with the
# constraints' derates and port drive, as hold sees them
if {[info exists ::env(LEADS)]} {
  set file [open $::env(LEADS) w]
  puts $file "macro\tclock_ps\tfirst_register_ps\tlead_ps\tregisters"
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set clock [arrival [$macro findITerm clk] arrival_max_rise]
    set registers {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set driver [driver_of $net]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set registers [$inst getName] [arrival [$inst findITerm CLK] arrival_min_rise]
          break
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
          break
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
      }
    }
    if {![dict size $registers]} {
      error "no register found behind the inputs of [$macro getName]"
    }
    set first [tcl::mathfunc::min {*}[dict values $registers]]
    puts $file [format "%s\t%.2f\t%.2f\t%.2f\t%d" [$macro getName] $clock $first [expr {$first - $clock}] \
      [dict size $registers]]
  }
  close $file
  puts "wrote $::env(LEADS)"
}

# insertion delay: nominal arrivals from zero slew at the clk port
if {[info exists ::env(SINKS)]} {
  set_input_transition 0 [get_ports clk]
  unset_timing_derate
  set file [open $::env(SINKS) w]
  puts $file "kind\tpin\tarrival_ps"
  foreach sink $sinks {
    lassign $sink kind iterm
    puts $file [format "%s\t%s\t%.2f" $kind [pin_name $iterm] [arrival $iterm arrival_max_rise]]
  }
  close $file
  puts "wrote $::env(SINKS)"
}
