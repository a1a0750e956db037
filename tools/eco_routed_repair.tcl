# The released flow's routed repair (tools/routed_repair.tcl) without its SRAM lead buffer step,
# for the ECO's routed block: ends under the hold margin on extracted parasitics, then slews.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

extract_parasitics -ext_model_file $::env(RCX_RULES)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_repair.rpt -verbose 1
