# scan chains stitched again along the built clock tree
# The chains keep their ports, their count and even lengths, and the ring_clk flops keep a
# chain of their own. Each flop's scan input moves to its new predecessor, and each scan output
# (or the port buffer ahead of it) to the new last flop. Buffers that fed only scan inputs are
# removed.

source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band [expr {int(5.4 * $dbu)}]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

lassign [scan_domains $block {rst_n ring_rst_n}] flops first_stages
set chains [scan_chains $flops $first_stages $core_chains $band]

# chain heads and tails as they stand, through port and repair buffers
set heads {}
set tails {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]] && [llength [$net getITerms]] == 1} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  lappend heads $net

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set attach $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [loads_of $net] != 1} {
      break
    }
    set attach [[$driver getInst] findITerm A]
    set net [$attach getNet]
  }
  lappend tails $attach
}

# new order
set freed {}
set chain 0
set moved 0
foreach flops_in_chain $chains {
  set previous [lindex $heads $chain]
  foreach flop $flops_in_chain {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        set driver [scan_driver $old]
        if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
          dict set freed [$driver getInst] 1
        }
        $scan_input disconnect
      }
      $scan_input connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
  }

  set attach [lindex $tails $chain]
  if {[$attach getNet] ne $previous} {
    set left [$attach getNet]
    $attach disconnect
    $attach connect $previous

    # A scan output port that moves itself leaves its old net, which keeps the port's name, with
    # a driver and no load, and the written netlist then drives the port twice. That driver goes
    # with the freed buffers.
    if {$attach eq [$block findBTerm "scan_out\[$chain\]"] && $left ne "NULL" && [loads_of $left] == 0} {
      set driver [scan_driver $left]
      if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        dict set freed [$driver getInst] 1
      }
    }
  }
  utl::info FLW 925 "scan chain $chain: [llength $flops_in_chain] flops"
  incr chain
}

# buffers left without loads
set removed 0
while {[dict size $freed]} {
  set next {}
  foreach inst [dict keys $freed] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [loads_of $output] > 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL" && [loads_of $input] == 0} {
      set driver [scan_driver $input]
      if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        dict set next [$driver getInst] 1
      }
    }
  }
  set freed $next
}
utl::info FLW 926 "scan inputs of $moved flops moved, $removed buffers removed"
