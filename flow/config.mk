# dnr_tile on ASAP7, settings by stage of the flow
# The make call sets DNR_ROOT (the checkout), DNR_CONFIG (dnr_tile or dnr_tile4), DNR_NETLIST and
# DNR_FLOORPLAN (generated outline). A configuration's own settings, where it has any, are in
# flow/DNR_CONFIG.mk, read at the end.

export DESIGN_NAME = dnr_tile
export DESIGN_NICKNAME = dnr_tile
export PLATFORM = asap7

# libraries
# LVT comes first, so flops and clock buffers default to it. The SRAMs have one view, which
# serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Scan flops are swapped in after synthesis and may be resized, and DFFHQx4 has no scan twin.
# The platform sets this list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# synthesis (netlist made outside the flow)
export SYNTH_NETLIST_FILES = $(DNR_NETLIST)
export SDC_FILE = $(DNR_ROOT)/constraints/dnr_tile_func.sdc
export DNR_SDC = $(SDC_FILE)

# floorplan
include $(DNR_FLOORPLAN)
export PRE_FLOORPLAN_TCL = $(DNR_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DNR_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DNR_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(DNR_ROOT)/flow/keepout.tcl
# the global router's gcell on this kit, to which the macros' pin edges are aligned
export ROUTING_GCELL_UM = 0.57
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DNR_ROOT)/flow/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DNR_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DNR_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
# Repairs keep slews 10% under the libraries' limits, since extraction at sign-off put one
# rebuffered net 2 ps over at SS.
export SLEW_MARGIN = 10

# clock tree
# The port budgets follow the built tree, so the constraints are read again before repair.
# Leaf buffers are BUFx6f, whose input takes half the capacitance of a BUFx12f or BUFx16f and
# whose switching takes half the internal energy of a BUFx12, since leaf buffers drew a third of
# the clock network's power. The tree stays LVT: an RVT tree leaked 0.13 mW less in the idle run
# at SS, but switched slower, took 0.9 mW more in the workload at TT and needed 2,300 more hold
# buffers. The scan chains follow the tree (flow/scan_order.tcl).
# Sink clusters may span 60 um. With the 20 um of release 1.0 the tree builder split each clock
# gate's registers into leaves of about five: in run 022, 2,146 buffers clocked registers, 9.5
# each, of 2,853 clock buffers. With 60 um, 1,087 buffers clock 18.7 registers each, of 1,414, the
# skew is lower and the clock network draws 5.90 mW in the workload at TT instead of 7.58 (run 024).
export PRE_CTS_TCL = $(DNR_ROOT)/flow/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L -max_skew 40 -sink_clustering_max_diameter 60 -sink_clustering_size 32
# Channel registers clocked less than this after their macro (slow corner, placement parasitics)
# get a delay buffer, and a macro that still leads by less is reported. In run 009 the macros
# whose registers followed by 73 ps or more at this estimate needed no hold buffers at their
# inputs once routed, and those at 18 to 50 ps needed 6 to 29 each.
export SRAM_CLOCK_LEAD_PS = 80
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DNR_ROOT)/flow/post_cts.tcl
export CTS_SETUP_REPAIR_TCL = $(DNR_ROOT)/tools/cts_setup_repair.tcl
# Hold margins from the gap between the flow's hold slack and sign-off's at FF, end by end, for
# the ends that the flow held within 40 ps (make hold-gap). On the 1.0 layout, sign-off read 4.5
# ps (scan inputs) and 6.1 ps (data inputs) less than the placement estimate after the tree at
# 1% of the ends, and at worst 7.4 ps less than the flow's extraction after routing. The repairs
# before routing keep the 1% figure, and the routed repair the worst one and 1 ps, since it is
# the last. On the layout of run 024a the 1% gaps were 5.0 and 5.6 ps, and the worst gap after
# routing 8.6 ps at a macro input (sign-off's hold there +4.1 ps), hence 10 ps.
export HOLD_SLACK_MARGIN = 6

# routing
export PRE_GLOBAL_ROUTE_TCL = $(DNR_ROOT)/flow/global_route.tcl
# SLVT and LVT cells with this much setup slack after global route take the twin one threshold
# higher, with the slack that the slower twin takes kept as well (flow/leakage_recovery.tcl)
export POST_GLOBAL_ROUTE_TCL = $(DNR_ROOT)/flow/leakage_recovery.tcl
export LEAKAGE_SLACK_MARGIN_PS = 25
# ends under this hold slack after detailed routing are repaired on extracted parasitics (see
# HOLD_SLACK_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(DNR_ROOT)/tools/routed_repair.tcl
# ECO ahead of that repair: the SRAM lead delay buffers take this master (clock slew at 32 pins)
export LEAD_BUFFER_ECO_TCL = $(DNR_ROOT)/flow/lead_buffer_eco.tcl
export LEAD_BUFFER_ECO_CELL = BUFx6f_ASAP7_75t_L
export ROUTED_HOLD_MARGIN_PS = 10
export SKIP_REPORT_METRICS = 1

# reports
export PRE_FINAL_REPORT_TCL = $(DNR_ROOT)/flow/layer_rc.tcl

# the configuration's own settings
-include $(DNR_ROOT)/flow/$(DNR_CONFIG).mk
