# power of one activity run at one corner, by group and by instance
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

report_power -digits 6 -format json > $::env(OUT)/groups.json
report_power -instances [get_cells *] -digits 6 -format json > $::env(OUT)/instances.json
puts "POWER WRITTEN $::env(OUT)"
