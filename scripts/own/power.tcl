# power of one activity file, with extracted or placement parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 6
