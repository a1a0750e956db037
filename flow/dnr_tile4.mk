# settings of the four-lane derivative, read by flow/config.mk after its own
# Its units are guided in global placement (flow/unit_guides.tcl), and the guides come off before
# resizing and detailed placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DNR_ROOT)/flow/unit_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(DNR_ROOT)/flow/unit_guides_remove.tcl

# clock tree budget at SS, routed, nominal delays from a zero source latency, over the sinks of clk,
# the clock pins of the registers and of the SRAMs (a clock gate's pin is a node of the tree), checked
# by the own check clock-budget. In release 1.1 registers were clocked at 326 to 457 ps and the SRAMs at 278 to
# 320 ps; the derivative's die is 6% longer and wider.
export CLOCK_INSERTION_MIN_PS = 220
export CLOCK_INSERTION_MAX_PS = 540
export CLOCK_SKEW_MAX_PS = 260
# SRAM leads at FF once routed: each macro's clock ahead of the earliest of its channel registers.
# Release 1.1 planned 80 to 89 ps at SS on placement parasitics, and the routed leads at FF came out
# -15.4 to +11.7 ps, about 60 ps under the planned lead scaled to FF (0.6 of SS). The derivative
# plans 120 ps, which that gap puts at about +15 ps at FF.
export SRAM_CLOCK_LEAD_PS = 120
export CLOCK_SRAM_LEAD_MIN_PS = 0
export CLOCK_SRAM_LEAD_MAX_PS = 80

# The placement reaches the tree about 180 ps short (19% of the period), more than the setup repair
# after the tree takes on, so that repair runs in steps toward the period.
export CTS_SETUP_REPAIR_TCL = $(DNR_ROOT)/tools/cts_setup_repair_steps.tcl

# scan shift hold at the SE pins of the latest-clocked scan flops (flow/scan_enable_tree.tcl); four
# buffers give about 60 ps at SS and 30 ps at FF against misses of up to 9 and 5 ps in the first pass
export SCAN_ENABLE_DELAY_BUFFERS = 4
export SCAN_ENABLE_DELAY_CELL = BUFx2_ASAP7_75t_L

# registers on port paths, held within this much of the mean clock arrival at the clock tree
# stage (SS, placement parasitics), against sign-off's 47.15 ps (5% of the period); the gate of a
# late one takes a stronger master until its output slews within CLOCK_GATE_MAX_SLEW_PS
# (flow/sram_clocks.tcl).
export PORT_REGISTER_WINDOW_PS = 25
export CLOCK_GATE_MAX_SLEW_PS = 60

# lead correction in the routed ECO (flow/lead_buffer_eco.tcl): channel registers that their macro
# leads by less than SRAM_LEAD_TARGET_FF_PS at FF on the extracted routes get delay cells ahead of
# their lead delay buffer, HB2xp67 (about 18 ps at FF and 33 ps at SS behind a clock buffer) and
# HB1xp67 (about 11 and 20 ps) for the rest; a new lead delay buffer adds about 12 ps at FF. Port
# registers among them may move to within PORT_REGISTER_ECO_WINDOW_PS of the mean at SS and FF,
# 12 ps inside sign-off's limit, since at FF the SRAMs are clocked near the mean arrival.
export SRAM_LEAD_TARGET_FF_PS = 15
export PORT_REGISTER_ECO_WINDOW_PS = 35
export SRAM_LEAD_CHAIN_CELL = HB2xp67_ASAP7_75t_L
export SRAM_LEAD_CHAIN_FF_PS = 18
export SRAM_LEAD_CHAIN_SS_PS = 33
export SRAM_LEAD_SHORT_CELL = HB1xp67_ASAP7_75t_L
export SRAM_LEAD_SHORT_FF_PS = 11
export SRAM_LEAD_SHORT_SS_PS = 20
export SRAM_LEAD_DRIVER_FF_PS = 12


# leakage recovery after global route keeps 30 ps of setup at SS instead of 25: with 25, sign-off's
# setup came out at +19.1 ps in run 031 against +19.8 ps in the first pass
export LEAKAGE_SLACK_MARGIN_PS = 30
