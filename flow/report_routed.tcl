# timing of the routed block at both corners, on extracted parasitics
# Environment: DB, SDC, SLOW_LIBS, FAST_LIBS, RULES, SPEF (written)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival, so the constraints follow the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)

puts "setup at the slow corner"
report_checks -path_delay max -scenes slow -format slack_only -digits 1
puts "hold at the fast corner"
report_checks -path_delay min -scenes fast -format slack_only -digits 1
puts "hold at the slow corner"
report_checks -path_delay min -scenes slow -format slack_only -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -scenes slow
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
