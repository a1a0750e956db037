# scan chains, stitched by location after the first global placement
# Chain 15 holds the ring_clk flops and chains 0 to 14 share the clk flops evenly. Each chain
# follows a serpentine through horizontal bands of the core. SDFH has only QN, so every stage
# inverts. A synchronizer's first stage never ends a chain, since its output may feed only the
# second stage and that stage's scan input.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band [expr {int(5.4 * $dbu)}]
set asynchronous_inputs {rst_n ring_rst_n}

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

# domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops $inst [clock_of $inst]
  }
}

# first synchronizer stages: fed straight by an asynchronous input or by another domain
set first_stages {}
dict for {flop clock} $flops {
  set source [net_source [[$flop findITerm D] getNet]]
  lassign $source kind object
  if {($kind eq "port" && $object in $asynchronous_inputs)
      || ($kind eq "flop" && [dict get $flops $object] ne $clock)} {
    dict set first_stages $flop 1
  }
}
utl::info FLW 922 "[dict size $first_stages] first synchronizer stages"

# serpentine order
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [expr {($row % 2) ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set core_flops [serpentine [dict keys [dict filter $flops value clk]] $band]
set ring_flops [serpentine [dict keys [dict filter $flops value ring_clk]] $band]
if {[dict size $flops] != [llength $core_flops] + [llength $ring_flops]} {
  utl::error FLW 923 "flops on a clock other than clk and ring_clk"
}

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $ring_flops

# stitching
set chain 0
foreach flops_in_chain $chains {
  set end [expr {[llength $flops_in_chain] - 1}]
  while {$end > 0 && [dict exists $first_stages [lindex $flops_in_chain $end]]} {
    set flops_in_chain [lreplace $flops_in_chain $end-1 $end \
      [lindex $flops_in_chain $end] [lindex $flops_in_chain $end-1]]
    incr end -1
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach flop $flops_in_chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # The scan output was tied low until now.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set iterms [$tied getITerms]
    set tie [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 924 "scan chain $chain: [llength $flops_in_chain] flops"
  incr chain
}

source [file join [file dirname [info script]] scan_enable_tree.tcl]
