# ECO on the routed block: stronger masters for the SRAM lead delay buffers
# flow/sram_clocks.tcl delays early channel registers with small buffers, which drive up to 32
# clock pins each. Their clock slew broke the specification's clock slew limit (60 ps at TT) at
# sign-off in run 013 (87.9 ps at 192 pins). A stronger master is swapped in here, on the routed
# database, so that the placement, tree and global route that the flow judged stay as they were.
# The caller opens an incremental global route around this script, legalizes and routes again.
# Environment: LEAD_BUFFER_ECO_CELL, the master to take.

set db [ord::get_db]
set block [ord::get_db_block]
set eco_master [$db findMaster $::env(LEAD_BUFFER_ECO_CELL)]
if {$eco_master eq "NULL"} {
  utl::error FLW 948 "no master $::env(LEAD_BUFFER_ECO_CELL) for the lead delay buffers"
}
# The lead correction below reads the routes as they are before the swap, since the new masters'
# pins leave their nets open until they are routed again. The timer takes the extraction through
# a SPEF.
if {[info exists ::env(SRAM_LEAD_TARGET_FF_PS)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/lead_correction.spef
  read_spef $::env(OBJECTS_DIR)/lead_correction.spef
}
set swapped 0
set loads 0
foreach inst [$block getInsts] {
  if {![string match sram_lead_delay* [$inst getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    utl::error FLW 949 "lead delay buffer [$inst getName] has no driven net"
  }
  if {[[$inst getMaster] getName] ne [$eco_master getName]} {
    $inst swapMaster $eco_master
    incr swapped
  }
  incr loads [expr {[llength [[$out getNet] getITerms]] - 1}]
}
utl::info FLW 951 "$swapped lead delay buffers took [$eco_master getName], driving $loads clock pins"

# lead correction at FF on the routed parasitics
# The scheme of flow/sram_clocks.tcl plans the leads at SS on placement parasitics. At FF the SRAM
# branch, long wires between repeaters, shrinks less than the register tree, so a macro can end up
# clocked after its first channel registers. Here the leads are measured at FF on the extracted
# routes, and channel registers that their macro leads by less than SRAM_LEAD_TARGET_FF_PS get a
# chain of delay cells ahead of their lead delay buffer, or a new lead delay buffer with its chain.
# Registers on port paths are delayed only while they stay within PORT_REGISTER_WINDOW_PS of the
# mean arrival at both corners, since sign-off holds them within 5% of the period of it.
if {[info exists ::env(SRAM_LEAD_TARGET_FF_PS)]} {
  set target $::env(SRAM_LEAD_TARGET_FF_PS)
  set window $::env(PORT_REGISTER_ECO_WINDOW_PS)
  set chain_cell $::env(SRAM_LEAD_CHAIN_CELL)
  set chain_ff $::env(SRAM_LEAD_CHAIN_FF_PS)
  set chain_ss $::env(SRAM_LEAD_CHAIN_SS_PS)
  set short_cell $::env(SRAM_LEAD_SHORT_CELL)
  set short_ff $::env(SRAM_LEAD_SHORT_FF_PS)
  set short_ss $::env(SRAM_LEAD_SHORT_SS_PS)
  set driver_ff $::env(SRAM_LEAD_DRIVER_FF_PS)
  set dbu [$block getDbUnitsPerMicron]

  proc lead_driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # early and late clk arrival at a pin in one scene
  proc scene_arrival {iterm scene} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    with_output_to_variable text {
      report_arrival -scene $scene -digits 3 [get_pins $name]
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 970 "no clk arrival at $name in $scene"
    }
    list $early $late
  }

  proc midway {iterm scene} {
    lassign [scene_arrival $iterm $scene] early late
    expr {($early + $late) / 2}
  }

  # mean arrival over the registers of clk at each corner, as the port budgets count it
  set register_pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend register_pins [$inst findITerm CLK]
    }
  }
  set means {}
  foreach scene {slow fast} {
    set sum 0.0
    foreach iterm $register_pins {
      set sum [expr {$sum + [midway $iterm $scene]}]
    }
    dict set means $scene [expr {$sum / [llength $register_pins]}]
  }
  utl::info FLW 971 [format "mean clk arrival %.1f ps at SS, %.1f ps at FF over %d registers" \
    [dict get $means slow] [dict get $means fast] [llength $register_pins]]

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

  # early groups by clock net, port registers apart: the delay the earliest needs at FF and, for
  # port registers, the delay they have room for (in FF ps)
  set groups {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set clock [lindex [scene_arrival [$macro findITerm clk] fast] 1]
    set first {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set driver [lead_driver_of $net]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
          set clock_pin [$inst findITerm CLK]
          set early [lindex [scene_arrival $clock_pin fast] 0]
          lappend first $early
          set need [expr {$clock + $target - $early}]
          if {$need > 0} {
            set port [dict exists $port_registers [get_full_name [get_cells [$inst getName]]]]
            set key [list [[$clock_pin getNet] getName] $port]
            if {![dict exists $groups $key need] || [dict get $groups $key need] < $need} {
              dict set groups $key need $need
            }
            if {$port} {
              set room_ss [expr {([dict get $means slow] + $window - [midway $clock_pin slow]) * $chain_ff / $chain_ss}]
              set room_ff [expr {[dict get $means fast] + $window - [midway $clock_pin fast]}]
              set room [expr {min($room_ss, $room_ff)}]
              if {![dict exists $groups $key room] || [dict get $groups $key room] > $room} {
                dict set groups $key room $room
              }
            }
            dict set groups $key pins $clock_pin 1
          }
          break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
          break
        }
        set driver [lead_driver_of [[$inst findITerm A] getNet]]
      }
    }
    utl::info FLW 972 [format "%s clocked at %.1f ps at FF (late), %.1f ps ahead of its first channel register (early)" \
      [$macro getName] $clock [expr {[tcl::mathfunc::min {*}$first] - $clock}]]
  }

  # A group that is the whole load of a buffer gets its cells at that buffer's input. Any other
  # gets a lead delay buffer of its own at its centre with the cells at its input, or, with one or
  # two registers, the cells alone. The chain takes the long cell while the delay still needed
  # and the room allow, then the short one.
  set inserted 0
  dict for {key group} $groups {
    lassign $key net_name port
    set net [$block findNet $net_name]
    set pins [dict keys [dict get $group pins]]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [[lead_driver_of $net] getInst]
    set whole [expr {[llength $pins] == $loads && [string match BUF* [[$driver getMaster] getName]]}]
    set alone [expr {!$whole && [llength $pins] <= 2}]
    set need [dict get $group need]
    set room [expr {$port ? [dict get $group room] : 1e9}]
    if {!$whole && !$alone} {
      set need [expr {$need - $driver_ff}]
      set room [expr {$room - $driver_ff}]
    }
    set chain {}
    while {$need > 0} {
      if {$need > $short_ff && $room >= $chain_ff} {
        lappend chain $chain_cell
        set need [expr {$need - $chain_ff}]
        set room [expr {$room - $chain_ff}]
      } elseif {$room >= $short_ff} {
        lappend chain $short_cell
        set need [expr {$need - $short_ff}]
        set room [expr {$room - $short_ff}]
      } else {
        break
      }
    }
    if {$room < 0 || (($whole || $alone) && ![llength $chain])} {
      utl::warn FLW 973 [format "%s: %d registers on port paths need %.1f ps at FF but have no room" \
        $net_name [llength $pins] [dict get $group need]]
      continue
    }
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    set load_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/CLK}]
    set first [lindex $pins 0]
    if {$whole} {
      set first [$driver findITerm A]
      set load_pins [get_pins [$driver getName]/A]
    } elseif {!$alone} {
      insert_buffer -buffer_cell $::env(LEAD_BUFFER_ECO_CELL) -load_pins $load_pins \
        -buffer_name sram_lead_delay -net_name sram_lead_delay -location $location
      set driver [[lead_driver_of [$first getNet]] getInst]
      set first [$driver findITerm A]
      set load_pins [get_pins [$driver getName]/A]
      incr inserted
    }
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name sram_lead_chain \
        -net_name sram_lead_chain -location $location
      set driver [[lead_driver_of [$first getNet]] getInst]
      set first [$driver findITerm A]
      set load_pins [get_pins [$driver getName]/A]
      incr inserted
    }
    utl::info FLW 974 [format "%s: %d registers%s need %.1f ps at FF, %s%s" $net_name [llength $pins] \
      [expr {$port ? " on port paths" : ""}] [dict get $group need] \
      [expr {[llength $chain] ? [join [lmap cell $chain {regsub {_ASAP7.*} $cell {}}] " + "] : "no delay cell"}] \
      [expr {$whole ? "" : ($alone ? " at the registers" : " behind a new lead delay buffer")}]]
  }
  utl::info FLW 975 "lead correction inserted $inserted cells"
}
