# hand-off views of the routed block at one corner
# Environment: DB, CORNER, LIBS, SDC (functional constraints without set_driving_cell), RULES
# (extraction rules), OUT, VIEW_NAME (file name stem). The abstract LEF is written with the slow
# corner; flow/lef_keepout.py then opens the keep-out in it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# parasitics
set stem $::env(OUT)/$::env(VIEW_NAME)
extract_parasitics -ext_model_file $::env(RULES)
write_spef ${stem}_$::env(CORNER).spef
read_spef ${stem}_$::env(CORNER).spef

# timing model
# The model counts the clock tree into its arcs, so no source latency may stand beside it.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME)_$::env(CORNER) ${stem}_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers ${stem}_abstract.lef
}
