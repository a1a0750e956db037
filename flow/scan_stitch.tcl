# scan chains, stitched by location after the first global placement
# Chain 15 holds the ring_clk flops and chains 0 to 14 share the clk flops evenly, in the order
# of flow/scan_order.tcl. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band [expr {int(5.4 * $dbu)}]
set asynchronous_inputs {rst_n ring_rst_n}

source [file join [file dirname [info script]] scan_order.tcl]

# The ports are placed now, where release 1.0 has them, so that the chains can end near them.
source [file join [file dirname [info script]] pins_release_1.0.tcl]

lassign [scan_domains $block $asynchronous_inputs] flops first_stages
utl::info FLW 922 "[dict size $first_stages] first synchronizer stages"
set chains [scan_chains $flops $first_stages $core_chains $band]

# stitching
set chain 0
foreach flops_in_chain $chains {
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
