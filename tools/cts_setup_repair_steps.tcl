# setup repair after the clock tree, in steps toward the period
# The layout tool's -few_cells repair changes no cell at all while the clock misses by more than
# about 4% of its period. The four-lane placement reaches the tree 180 ps short, so each step
# repairs against clk stretched to 3% of its period short of the worst path, and the last runs at
# the real period. The constraints are read again at each step and after the last.
# -skip_last_gasp leaves out the repair's finish, which at the real period swapped 24,000 cells to
# SLVT for the last tenth of a picosecond of TNS.
set period [get_property [get_clocks clk] period]
set reach [expr {0.03 * $period}]
set best_slack -1e9

for {set step 1} {$step <= 8} {incr step} {
  source $::env(DNR_SDC)
  set slack [sta::worst_slack -max]
  if {$slack >= 0 || $slack <= $best_slack} {
    break
  }
  set best_slack $slack
  set stretch [expr {max(0.0, -$slack - $reach)}]
  if {$stretch > 0} {
    create_clock -name clk -period [expr {$period + $stretch}] [get_ports clk]
  }
  utl::info FLW 953 [format "setup repair step %d: worst slack %.1f ps, clk at %.1f ps" \
    $step $slack [expr {$period + $stretch}]]
  repair_timing_helper -setup -few_cells -skip_last_gasp
  if {$stretch == 0} {
    break
  }
}

source $::env(DNR_SDC)
