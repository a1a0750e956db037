# power of the clock network's cells in one activity run, beside the group totals
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

# cells traced from the clock ports, one name a line
set names_file [open $::env(CELLS)]
set names [split [string trim [read $names_file]] "\n"]
close $names_file

report_power -digits 9 -format json > $::env(OUT)/groups.json
report_power -instances [get_cells -quiet $names] -digits 9 -format json > $::env(OUT)/clock_cells.json
puts "CLOCK POWER WRITTEN $::env(OUT)"
