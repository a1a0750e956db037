# timing repair on the routed block
# First the ECO of flow/lead_buffer_eco.tcl: the SRAM lead delay buffers take a stronger master,
# are legalized and routed again, so that the hold repair below sees their final delay.
global_route -start_incremental
source $::env(LEAD_BUFFER_ECO_TCL)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

# Detailed routing moves clock arrivals at the SRAM inputs by several ps from what global route
# gave, and the sign-off timer reads hold a few ps below the flow's extraction. Ends under the
# hold margin are repaired once more on extracted parasitics, and only those.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Drivers of slews that the routes took near the limit are resized with the flow's margin,
# and the changed nets are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1
