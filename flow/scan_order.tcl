# scan order along the clock network
# Consecutive flops of a chain should see the same clock edge, or the shift path from one to
# the next needs hold buffers. Flops are grouped by the net on their clock pin (a gate's output
# before the tree, a leaf of the tree after it), the nets of one clock gate follow each other,
# and the gates follow a serpentine through horizontal bands of the core.

# The port or flop behind a net, through buffers, inverters and clock gates.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[string match SDF* $master]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc clock_of {flop} {
  set source [net_source [[$flop findITerm CLK] getNet]]
  if {[lindex $source 0] ne "port"} {
    utl::error FLW 921 "no clock port found behind [$flop getName]"
  }
  return [lindex $source 1]
}

# flops by clock, and the first synchronizer stages: fed straight by an asynchronous input or
# by another domain
proc scan_domains {block asynchronous_inputs} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set flops $inst [clock_of $inst]
    }
  }
  set first_stages {}
  dict for {flop clock} $flops {
    set source [net_source [[$flop findITerm D] getNet]]
    lassign $source kind object
    if {($kind eq "port" && $object in $asynchronous_inputs)
        || ($kind eq "flop" && [dict get $flops $object] ne $clock)} {
      dict set first_stages $flop 1
    }
  }
  list $flops $first_stages
}

# Chains 0 to count-1 share the clk flops evenly and the last holds the ring_clk flops. A
# synchronizer's first stage never ends a chain, since its output may feed only the second
# stage and that stage's scan input.
proc scan_chains {flops first_stages count band} {
  set core_flops [scan_order [dict keys [dict filter $flops value clk]] $band]
  set ring_flops [scan_order [dict keys [dict filter $flops value ring_clk]] $band]
  if {[dict size $flops] != [llength $core_flops] + [llength $ring_flops]} {
    utl::error FLW 923 "flops on a clock other than clk and ring_clk"
  }
  set chains {}
  set total [llength $core_flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $core_flops $first $last]
  }
  set chains [scan_assign_ports $chains $count]
  lappend chains [lindex [scan_assign_ports [list $ring_flops] 1 $count] 0]

  set result {}
  foreach flops_in_chain $chains {
    set end [expr {[llength $flops_in_chain] - 1}]
    while {$end > 0 && [dict exists $first_stages [lindex $flops_in_chain $end]]} {
      set flops_in_chain [lreplace $flops_in_chain $end-1 $end \
        [lindex $flops_in_chain $end] [lindex $flops_in_chain $end-1]]
      incr end -1
    }
    lappend result $flops_in_chain
  }
  return $result
}

# centre of a placed port, or nothing
proc scan_port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The ports keep the places of release 1.0, so each run of flops goes to the chain whose scan
# input lies nearest its first flop and whose scan output lies nearest its last, in whichever
# direction is shorter; the runs are paired with chains from the shortest total up.
proc scan_assign_ports {runs count {first 0}} {
  set options {}
  set index 0
  foreach run $runs {
    set head [[lindex $run 0] getBBox]
    set tail [[lindex $run end] getBBox]
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set scan_in [scan_port_centre "scan_in\[$chain\]"]
      set scan_out [scan_port_centre "scan_out\[$chain\]"]
      if {$scan_in eq "" || $scan_out eq ""} {
        return $runs
      }
      foreach reversed {0 1} {
        lassign [expr {$reversed ? [list $tail $head] : [list $head $tail]}] start end
        set cost [expr {abs([$start xMin] - [lindex $scan_in 0]) + abs([$start yMin] - [lindex $scan_in 1])
          + abs([$end xMin] - [lindex $scan_out 0]) + abs([$end yMin] - [lindex $scan_out 1])}]
        lappend options [list $cost $index $chain $reversed]
      }
    }
    incr index
  }
  set taken_runs {}
  set assigned {}
  foreach option [lsort -real -index 0 $options] {
    lassign $option cost index chain reversed
    if {[dict exists $taken_runs $index] || [dict exists $assigned $chain]} {
      continue
    }
    dict set taken_runs $index 1
    set run [lindex $runs $index]
    dict set assigned $chain [expr {$reversed ? [lreverse $run] : $run}]
  }
  set result {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend result [dict get $assigned $chain]
  }
  return $result
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock gate above a clock net, through buffers, or "root" for an ungated net
proc scan_clock_gate {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

proc scan_center {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
  }
  set count [llength $flops]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# nearest neighbour tour from a point through items given as {x y object}
proc scan_tour {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y object
    lappend order $object
  }
  return $order
}

proc scan_order {flops band} {
  # flops by clock net, clock nets by gate
  set by_net {}
  foreach flop $flops {
    dict lappend by_net [[$flop findITerm CLK] getNet] $flop
  }
  set by_gate {}
  dict for {net members} $by_net {
    dict lappend by_gate [scan_clock_gate $net] $net
  }

  # gates in a serpentine of their flops' centres
  set keyed {}
  dict for {gate nets} $by_gate {
    set members {}
    foreach net $nets {
      lappend members {*}[dict get $by_net $net]
    }
    lassign [scan_center $members] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $gate]
  }
  set gates [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

  # within a gate, clock nets and then flops as nearest neighbour tours
  set order {}
  set x 0.0
  set y 0.0
  foreach gate $gates {
    set net_items {}
    foreach net [dict get $by_gate $gate] {
      lassign [scan_center [dict get $by_net $net]] net_x net_y
      lappend net_items [list $net_x $net_y $net]
    }
    foreach net [scan_tour $net_items $x $y] {
      # A net of many flops (a gate's output before the tree) is walked as a serpentine.
      set flop_items {}
      foreach flop [dict get $by_net $net] {
        set box [$flop getBBox]
        set row [expr {[$box yMin] / $band}]
        lappend flop_items [list [$box xMin] [$box yMin] $flop $row [expr {($row % 2) ? -[$box xMin] : [$box xMin]}]]
      }
      if {[llength $flop_items] > 64} {
        set flops_in_net [lmap item [lsort -integer -index 3 [lsort -integer -index 4 $flop_items]] {lindex $item 2}]
      } else {
        set flops_in_net [scan_tour $flop_items $x $y]
      }
      foreach flop $flops_in_net {
        lappend order $flop
        set box [$flop getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
    }
  }
  return $order
}
