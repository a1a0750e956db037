# early clock taps for the SRAMs
# The tree builder balances each macro's clock pin against the registers, which leaves the
# channel registers short of the macros' 50 ps hold at every address, data and enable pin.
# The macros get a branch of their own instead. It leaves the block gate through a root buffer
# of its own and runs by repeaters to the end of each channel, where the clock pins of both
# banks are. Each bank's clock gate and its buffer sit beside the pin. Channel registers
# that the tree still clocks ahead of their macro's lead get a delay buffer, and a macro that
# leads its own channel registers by less than SRAM_CLOCK_LEAD_PS (slow corner) is reported.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD_PS)
set repeater_master [$db findMaster BUFx16f_ASAP7_75t_L]
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set site_width 54
set row_height 270
set core [$block getCoreArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

# registers that drive a macro's inputs, through buffers and inverters
proc channel_registers {macro} {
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
      if {[string match SDF* $master] || [string match DFF* $master]} {
        dict set registers $inst 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set driver [driver_of [[$inst findITerm A] getNet]]
    }
  }
  dict keys $registers
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc on_site {value origin step} {
  expr {$origin + int(($value - $origin) / $step) * $step}
}

# macros, their gates and pairs
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
  while {![string match ICG* [[$gate getMaster] getName]]} {
    set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
  }
  regexp {u_mem_([a-z_]+)_(even|odd)} [$inst getName] -> buffer bank
  dict lappend pairs $buffer [list $inst $gate]
}

# the block gate above the SRAM gates, and the tree below it
set first_gate [lindex [dict get $pairs [lindex [dict keys $pairs] 0]] 0 1]
set source [[driver_of [[$first_gate findITerm CLK] getNet]] getInst]
while {![string match ICG* [[$source getMaster] getName]]} {
  set source [[driver_of [[$source findITerm A] getNet]] getInst]
}
set source_net [[$source findITerm GCLK] getNet]
set tree_buffers {}
set nets [list $source_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend tree_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}

# the root buffer of the SRAM branches, beside the block gate
# A root for each pair loaded the block gate with four buffer inputs and delayed the whole
# gated tree behind it by about 75 ps, so the pairs share one. Nets take names apart from their
# drivers', since a netlist cannot hold both under one name.
set root [odb::dbInst_create $block $root_master sram_clock_root]
set root_net [odb::dbNet_create $block sram_clock_root_out]
$root_net setSigType CLOCK
[$root findITerm A] connect $source_net
[$root findITerm Y] connect $root_net
lassign [$source getLocation] source_x source_y
$root setLocation [on_site $source_x [$core xMin] $site_width] [on_site [expr {$source_y + $row_height}] [$core yMin] $row_height]
$root setPlacementStatus PLACED
lassign [$root getLocation] root_x root_y

estimate_parasitics -placement
set register_arrivals {}
foreach buffer $tree_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend register_arrivals [pin_arrival $iterm]
    }
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
utl::info FLW 941 [format "gated registers clocked at %.1f ps on average, block gate at %.1f ps" \
  $register_arrival [pin_arrival [$source findITerm GCLK]]]

set old_nets {}
set spacing 100.0
dict for {buffer members} $pairs {
  set group [$block findGroup channel_$buffer]
  set region [lindex [[$group getRegion] getBoundaries] 0]
  set pin_y [[[[lindex $members 0 0] findITerm clk] getBBox] yMin]
  set left [expr {min([[[lindex $members 0 0] getBBox] xMax], [[[lindex $members 1 0] getBBox] xMax])}]
  set right [expr {max([[[lindex $members 0 0] getBBox] xMin], [[[lindex $members 1 0] getBBox] xMin])}]
  set channel_x [on_site [expr {($left + $right) / 2 - 700}] [$core xMin] $site_width]

  # The clock pins sit at one end of the channel. The gates take the row there and the gate
  # buffers the next one in, and the branch ends two rows further.
  if {$pin_y - [$region yMin] < [$region yMax] - $pin_y} {
    set gate_y [on_site [expr {[$region yMin] + $row_height - 1}] [$core yMin] $row_height]
    set inward $row_height
    set end_y [expr {$gate_y - 3 * $row_height}]
  } else {
    set gate_y [on_site [expr {[$region yMax] - $row_height}] [$core yMin] $row_height]
    set inward [expr {-$row_height}]
    set end_y [expr {$gate_y - 2 * $row_height}]
  }

  # Repeaters run along the root's row to the channel, then along the channel to its end, where
  # the last of them drives both gates. Those inside the channel join its group, which the
  # legalizer otherwise keeps other cells out of.
  set across [expr {abs($channel_x - $root_x)}]
  set up [expr {abs($end_y - $root_y)}]
  set length [expr {$across + $up}]
  set count [expr {max(1, int(ceil([microns $length] / $spacing)))}]
  set previous $root_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $across} {
      set x [expr {$root_x + ($channel_x > $root_x ? $along : -$along)}]
      set y $root_y
    } else {
      set x $channel_x
      set y [expr {$root_y + ($end_y > $root_y ? 1 : -1) * ($along - $across)}]
    }
    set name [expr {$index == $count ? "sram_clock_branch_$buffer" : "sram_clock_repeater_${buffer}_$index"}]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $net
    $repeater setLocation [on_site $x [$core xMin] $site_width] [on_site $y [$core yMin] $row_height]
    $repeater setPlacementStatus PLACED
    if {$x == $channel_x && $y >= [$region yMin]} {
      $group addInst $repeater
    }
    set previous $net
  }
  set branch_net $previous

  # Each gate and its buffer sit beside the macro's clock pin.
  foreach member $members {
    lassign $member macro gate
    lappend old_nets [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $branch_net

    set macro_pin [[$macro findITerm clk] getBBox]
    if {[$macro_pin xMin] < $channel_x} {
      set x [on_site [expr {[$macro_pin xMax] + 1200}] [$core xMin] $site_width]
    } else {
      set x [on_site [expr {[$macro_pin xMin] - 3000}] [$core xMin] $site_width]
    }
    $gate setLocation $x $gate_y
    $gate setPlacementStatus FIRM
    if {[$gate getGroup] eq "NULL"} {
      $group addInst $gate
    }
    set gate_buffer [[driver_of [[$macro findITerm clk] getNet]] getInst]
    if {$gate_buffer ne $gate} {
      $gate_buffer setLocation $x [expr {$gate_y + $inward}]
      $gate_buffer setPlacementStatus FIRM
      if {[$gate_buffer getGroup] eq "NULL"} {
        $group addInst $gate_buffer
      }
    }
  }
  utl::info FLW 942 "SRAM pair $buffer: $count repeaters from the root"
}

# A tree buffer left without loads is taken out.
foreach net [lsort -unique $old_nets] {
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# leaf buffers of the channel registers
# They join the channel's group at the centre of their registers, or the legalizer keeps them
# outside and the long wires slow the clock edges there.
foreach group [$block getGroups] {
  set leaves {}
  foreach inst [$group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      set leaf [[driver_of [$clock_pin getNet]] getInst]
      if {[string match BUF* [[$leaf getMaster] getName]] && [$leaf getGroup] eq "NULL"} {
        dict set leaves $leaf 1
      }
    }
  }
  foreach leaf [dict keys $leaves] {
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr sinks
      }
    }
    $leaf setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    $group addInst $leaf
  }
  utl::info FLW 944 "[dict size $leaves] leaf buffers moved into [$group getName]"
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# channel registers ahead of their macro
# A gate with few registers can get a tree a level shallower than the rest, which clocks its
# channel registers ahead of the others. Those that the tree clocks less than
# SRAM_CLOCK_LEAD_PS after their macro get a delay buffer on their clock pins, at their centre,
# so that they come back to the channel's arrival.
# Registers on port paths are left out, since sign-off holds them within 5% of the period of the
# mean arrival; a delayed one reached 100 ps. Hold repair pads the macro inputs that they drive.
set delay_master BUFx2_ASAP7_75t_L
estimate_parasitics -placement
set port_registers {}
foreach {ends side} [list [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] \
    endpoint [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 20] startpoint] {
  foreach path $ends {
    set pin [get_property $path $side]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
utl::info FLW 950 "[dict size $port_registers] registers on port paths"

# registers on port paths near the mean arrival
# Sign-off holds each register on a port path within 5% of the period of the mean clock arrival.
# A late one most often hangs on a clock gate whose output slews slowly, since the gate is an
# ICGx1 driving a long wire to the root buffer of its branch. That gate takes stronger masters
# until it slews within CLOCK_GATE_MAX_SLEW_PS and the register is no longer after the mean, so
# that the routed lead correction has room to delay it if it is a channel register.
# One still late takes a buffer of its own on the gate's output, and an early one a delay buffer.
# The settings of a configuration give PORT_REGISTER_WINDOW_PS to turn this on.
if {[info exists ::env(PORT_REGISTER_WINDOW_PS)]} {
  set window $::env(PORT_REGISTER_WINDOW_PS)
  set gate_slew $::env(CLOCK_GATE_MAX_SLEW_PS)
  set gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

  proc port_register_offsets {registers} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    set mean [expr {$sum / $count}]
    set offsets {}
    foreach register $registers {
      dict set offsets $register [expr {[pin_arrival [$register findITerm CLK]] - $mean}]
    }
    return $offsets
  }

  proc clock_gate_of {register} {
    set driver [driver_of [[$register findITerm CLK] getNet]]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return $inst
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        return NULL
      }
      set driver [driver_of [$input getNet]]
    }
    return NULL
  }

  # port registers of clk (those of ring_clk count against their own clock's mean)
  set registers {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
      }
    }
  }
  estimate_parasitics -placement
  set offsets [port_register_offsets $registers]
  set before [lsort -real [dict values $offsets]]

  # gates of late port registers
  set sized 0
  dict for {register offset} $offsets {
    set gate [clock_gate_of $register]
    if {$offset <= $window || $gate eq "NULL"} {
      continue
    }
    set output [get_pins [$gate getName]/GCLK]
    set index [lsearch $gate_masters [[$gate getMaster] getName]]
    set arrival [pin_arrival [$register findITerm CLK]]
    while {([get_property $output slew_max_rise] > $gate_slew || $offset > 0)
        && $index >= 0 && $index < [llength $gate_masters] - 1} {
      incr index
      $gate swapMaster [$db findMaster [lindex $gate_masters $index]]
      estimate_parasitics -placement
      set output [get_pins [$gate getName]/GCLK]
      set offset [expr {$offset + [pin_arrival [$register findITerm CLK]] - $arrival}]
      set arrival [pin_arrival [$register findITerm CLK]]
    }
    if {$index > 0} {
      incr sized
    }
  }
  set offsets [port_register_offsets $registers]

  # port registers still outside the window
  set moved 0
  set delayed 0
  dict for {register offset} $offsets {
    set clock_pin [$register findITerm CLK]
    if {$offset > $window} {
      set gate [clock_gate_of $register]
      if {$gate eq "NULL" || [driver_of [$clock_pin getNet]] eq [$gate findITerm GCLK]} {
        continue
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] port_clock_[incr moved]]
      set net [odb::dbNet_create $block port_clock_[set moved]_out]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      lassign [$register getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } elseif {$offset < -$window} {
      lassign [$register getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$register getName]/CLK] \
        -buffer_name port_clock_delay -net_name port_clock_delay -location [list [microns $x] [microns $y]]
      incr delayed
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set after [lsort -real [dict values [port_register_offsets $registers]]]
  utl::info FLW 958 [format "%d port registers off the mean by %.1f to %.1f ps, then %.1f to %.1f ps: %d gates sized, %d registers on gate outputs, %d delayed" \
    [llength $registers] [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end] $sized $moved $delayed]
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set early {}
  dict for {buffer members} $pairs {
    foreach member $members {
      set macro [lindex $member 0]
      set arrival [pin_arrival [$macro findITerm clk]]
      foreach register [channel_registers $macro] {
        if {[dict exists $port_registers [get_full_name [get_cells [$register getName]]]]} {
          continue
        }
        set clock_pin [$register findITerm CLK]
        if {[pin_arrival $clock_pin] - $arrival < $lead} {
          dict set early [[$clock_pin getNet] getName] $register 1
        }
      }
    }
  }
  if {![dict size $early]} {
    break
  }
  set delayed 0
  dict for {net registers} $early {
    set pins {}
    set x 0
    set y 0
    foreach register [dict keys $registers] {
      lappend pins [get_pins [$register getName]/CLK]
      lassign [$register getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set count [dict size $registers]
    insert_buffer -buffer_cell $delay_master -load_pins $pins -buffer_name sram_lead_delay \
      -net_name sram_lead_delay -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
    incr delayed $count
  }
  utl::info FLW 947 "round $round: [dict size $early] clock nets delayed at $delayed channel registers"
  detailed_placement
}

# arrivals after the taps
estimate_parasitics -placement
dict for {buffer members} $pairs {
  foreach member $members {
    set macro [lindex $member 0]
    set arrival [pin_arrival [$macro findITerm clk]]
    set earliest {}
    set registers [channel_registers $macro]
    foreach register $registers {
      lappend earliest [pin_arrival [$register findITerm CLK]]
    }
    if {$earliest eq ""} {
      utl::error FLW 949 "no register found behind the inputs of [$macro getName]"
    }
    set ahead [expr {[tcl::mathfunc::min {*}$earliest] - $arrival}]
    utl::info FLW 943 [format "%s clocked at %.1f ps, %.1f ps ahead of the first of its %d registers, %.1f ps ahead of the gated mean" \
      [$macro getName] $arrival $ahead [llength $registers] [expr {$register_arrival - $arrival}]]
    if {$ahead < $lead} {
      utl::warn FLW 948 [format "%s leads by less than %.0f ps, so hold repair pads its inputs" \
        [$macro getName] $lead]
    }
  }
}
