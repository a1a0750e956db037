# timing of a saved stage at the slow corner, with placement parasitics
# CLOCKS is ideal before the clock tree and propagated after it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
