# clock tree completion and timing repair
source $::env(DNR_ROOT)/flow/sram_clocks.tcl

# clock nets without a tree
# The tree builder may leave a gate of ten registers or fewer driving them straight, which
# sign-off counts as a clock without a tree, so such a net gets a buffer of its own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clock_mend
    utl::info FLW 946 "[$inst getName] drove $registers registers straight, buffered"
  }
}

# scan chains along the built tree, ahead of hold repair
# A chain's last flop can now lie far from its scan output, whose place 1.0 fixed, and a flop
# drives such a net too weakly; the design repair buffers it before timing repair, which mends
# only a few cells at a time.
source $::env(DNR_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design_helper

# The port budgets count from the mean arrival of the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1
source $::env(DNR_SDC)
estimate_parasitics -placement

set cells_before [llength [$block getInsts]]
source $::env(CTS_SETUP_REPAIR_TCL)
set cells_after_setup [llength [$block getInsts]]
repair_timing_helper -hold
set hold_cells [expr {[llength [$block getInsts]] - $cells_after_setup}]
utl::info FLW 945 "timing repair added [expr {$cells_after_setup - $cells_before}] cells for setup and $hold_cells for hold"
detailed_placement

# clock tree report
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match sram_clock* [$inst getName]]
      || [string match clock_mend* [$inst getName]]} {
    incr clock_buffers
  }
}
with_output_to_variable latency {
  report_clock_latency
}
with_output_to_variable skew {
  report_clock_skew
  report_clock_skew -hold
}
with_output_to_variable setup_slack {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -scenes slow -format slack_only -digits 1
}
with_output_to_variable hold_slack {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -scenes fast -format slack_only -digits 1
  report_checks -path_delay min -scenes slow -format slack_only -digits 1
}
set file [open $report w]
puts $file "clock buffers $clock_buffers"
puts $file "hold cells $hold_cells"
puts $file $latency
puts $file $skew
puts $file $setup_slack
puts $file $hold_slack
close $file
