# dnr_tile: synthesis, the physical flow to GDS, hand-off views and sign-off
# Tool commands are in tools/tools.mk. Each stage reruns when the content of its inputs
# changes: a stage's stamp holds a hash of its inputs and is rewritten only when that changes.

# Configurations: dnr_tile, the released two-lane block, builds under build/; dnr_tile4, the
# four-lane derivative, under build/dnr_tile4/. Each reads its design (designs/CONFIG.json, whose
# defines set the lane count) and its sign-off configuration (signoff/CONFIG.toml).
# The functional ECOs dnr_tile_eco and dnr_tile4_eco start from the released routed databases of
# dnr_tile and dnr_tile4, and dnr_tile4_metal, the metal-only rehearsal, from dnr_tile4_eco's. Each
# builds a patched copy of the RTL and bench (eco/) under its own folder.
CONFIG ?= dnr_tile
CONFIGS = dnr_tile dnr_tile4 dnr_tile_eco dnr_tile4_eco dnr_tile4_metal
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is one of $(CONFIGS), not $(CONFIG))
endif
home_dnr_tile = build
home_dnr_tile4 = build/dnr_tile4
home_dnr_tile_eco = build/eco
home_dnr_tile4_eco = build/dnr_tile4/eco
home_dnr_tile4_metal = build/dnr_tile4/metal
start_dnr_tile_eco = dnr_tile
start_dnr_tile4_eco = dnr_tile4
start_dnr_tile4_metal = dnr_tile4_eco
lanes_dnr_tile_eco = dnr_tile
lanes_dnr_tile4_eco = dnr_tile4
lanes_dnr_tile4_metal = dnr_tile4
BUILD_HOME = $(home_$(CONFIG))
ECO_START = $(start_$(CONFIG))
LAYOUT_CONFIG = $(or $(lanes_$(CONFIG)),$(CONFIG))
ECO_SOURCE = $(BUILD_HOME)/src/patched
DESIGN_JSON = designs/$(CONFIG).json
SIGNOFF_CONFIG = signoff/$(CONFIG).toml
DEFINES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' \
  $(DESIGN_JSON))
DESIGN_TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))

FLOW_DIR ?= $(BUILD_HOME)/flow
RTL_DIR ?= $(if $(ECO_START),$(BUILD_HOME)/src/rtl,rtl)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

ifeq ($(ECO_START),)
RTL_FILES = $(RTL_DIR)/dnr_pkg.sv $(filter-out $(RTL_DIR)/dnr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
else
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
endif
FUNC_SDC = constraints/dnr_tile_func.sdc
SHIFT_SDC = constraints/dnr_tile_shift.sdc

SYNTH_DIR = $(FLOW_DIR)/synth
NETLIST = $(SYNTH_DIR)/dnr_tile.v
UNITS = $(SYNTH_DIR)/units.json
FLOORPLAN_MK = $(if $(ECO_START),$(home_$(LAYOUT_CONFIG))/flow/floorplan.mk,$(FLOW_DIR)/floorplan.mk)
ORFS_DIR = $(FLOW_DIR)/orfs
RESULTS = $(ORFS_DIR)/results/asap7/dnr_tile/base
DEF_DIR = $(FLOW_DIR)/def
CHECK_DIR = $(FLOW_DIR)/checks
OWN_DIR = $(BUILD_HOME)/own

SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

FLOORPLAN_SCRIPTS = flow/config.mk flow/dont_use.tcl flow/scan_swap.tcl flow/gate_test_enable.tcl flow/macros.tcl flow/keepout.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/scan_order.tcl flow/pins.tcl flow/pins_release_1.0.tcl flow/scan_enable_tree.tcl
ifneq ($(wildcard flow/$(LAYOUT_CONFIG).mk),)
FLOORPLAN_SCRIPTS += flow/$(LAYOUT_CONFIG).mk
PLACE_SCRIPTS += flow/unit_guides.tcl flow/unit_guides_remove.tcl
endif
CTS_SCRIPTS = flow/pre_cts.tcl flow/sram_clocks.tcl flow/post_cts.tcl flow/scan_order.tcl flow/scan_restitch.tcl tools/cts_setup_repair.tcl
ifneq ($(wildcard flow/$(LAYOUT_CONFIG).mk),)
CTS_SCRIPTS += tools/cts_setup_repair_steps.tcl
endif
ROUTE_SCRIPTS = flow/global_route.tcl flow/layer_rc.tcl flow/leakage_recovery.tcl
FINAL_DIR = $(FLOW_DIR)/final
VIEWS_DIR = $(BUILD_HOME)/views
SIGNOFF_DIR = $(BUILD_HOME)/signoff/full

.PHONY: all ci synth floorplan ci-flow place cts grt route final gds views signoff own-checks equivalence tools \
  layout-figures layout-figures-bad size-report size-report-bad hold-gap hold-gap-bad clock-power clock-power-bad \
  worst-paths macro-clocks port-registers congestion-map check-floorplan check-floorplan-bad check-pictures-bad early \
  power-summary power-summary-bad norm-budget-bad clock-budget clean FORCE
.DELETE_ON_ERROR:

# both configurations to GDS
all:
	$(MAKE) gds CONFIG=dnr_tile
	$(MAKE) gds CONFIG=dnr_tile4

# the landing checks
ci:
	bash scripts/ci.sh

# the flow tools that tools/tools.mk names, with their versions
tools:
	$(CHECK_TOOLS)

# stamps
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(FLOW_DIR)/synth.stamp: $(if $(ECO_START),$(ECO_SOURCE)) FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TOOL_VERSIONS)$(if $(DEFINES), $(DEFINES)))

$(FLOW_DIR)/outline.stamp: $(NETLIST) FORCE
	$(call content_stamp,$(UNITS) flow/floorplan.py,)

$(FLOW_DIR)/floorplan.stamp: $(FLOORPLAN_MK) FORCE
	$(call content_stamp,$(NETLIST) $(FLOORPLAN_MK) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_DIR)/global_place.stamp: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/floorplan.stamp $(PLACE_SCRIPTS),)

$(FLOW_DIR)/place.stamp: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/global_place.stamp,)

$(FLOW_DIR)/cts.stamp: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/place.stamp $(CTS_SCRIPTS),)

$(FLOW_DIR)/grt.stamp: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/cts.stamp $(ROUTE_SCRIPTS),)

$(FLOW_DIR)/route.stamp: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/grt.stamp tools/routed_repair.tcl flow/lead_buffer_eco.tcl,)

$(FLOW_DIR)/final.stamp: $(RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/route.stamp,)

# synthesis
synth: $(NETLIST)

$(NETLIST): $(FLOW_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/netlist_stats.py $@ --lef $(LEFS) --json $(UNITS) | tee $(SYNTH_DIR)/units.txt

# outline from the synthesized area
$(FLOORPLAN_MK): $(FLOW_DIR)/outline.stamp
	$(PYTHON) flow/floorplan.py $(UNITS) --out $@

# floorplan: outline, scan flops, SRAM row, keep-out, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan

# placement up to global placement, with the scan chains stitched and pins placed
$(RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/global_place.stamp
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# resizing, repair and detailed placement
place: $(DEF_DIR)/3_place.def $(FLOW_DIR)/placement.png $(FLOW_DIR)/reports/3_place.timing

$(RESULTS)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, with the SRAM branches, and timing repair at both corners
cts: $(DEF_DIR)/4_cts.def $(FLOW_DIR)/reports/4_cts.timing

$(RESULTS)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts
	@mkdir -p $(FLOW_DIR)/reports
	cp $(ORFS_DIR)/reports/asap7/dnr_tile/base/4_clock_tree.rpt $(FLOW_DIR)/reports/4_clock_tree.rpt

# global route with repair; detailed routing starts only from a route without overflow
grt: $(FLOW_DIR)/reports/5_1_grt.timing

$(RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt.stamp
	$(LAYOUT_FLOW) do-5_1_grt
	$(ROUTE_SUMMARY) $(ORFS_DIR)/logs/asap7/dnr_tile/base/5_1_grt.log | tail -2 || true

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill, final report, GDS, final DEF and netlist, and the layout picture
final: $(FINAL_DIR)/dnr_tile.def $(FINAL_DIR)/dnr_tile.v $(FINAL_DIR)/dnr_tile.sdc $(FLOW_DIR)/reports/6_final.timing

ifeq ($(ECO_START),)
$(RESULTS)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
else
$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	$(LAYOUT_FLOW) do-6_final.sdc do-6_report
endif

$(FINAL_DIR)/dnr_tile.def: $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	DB=$< DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(FINAL_DIR)/def.log 2>&1

$(FINAL_DIR)/dnr_tile.v: $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(LAYOUT_TCL) flow/write_netlist.tcl > $(FINAL_DIR)/netlist.log 2>&1

$(FLOW_DIR)/reports/6_final.timing: $(RESULTS)/6_final.odb $(FUNC_SDC) flow/report_routed.tcl
	@mkdir -p $(@D)
	DB=$< SDC=$(FUNC_SDC) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@.spef \
	  $(LAYOUT_TCL) flow/report_routed.tcl > $@.log 2>&1
	sed -n '/^setup at the slow corner/,$$p' $@.log > $@
	head -20 $@

$(FINAL_DIR)/dnr_tile.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

gds: $(FINAL_DIR)/dnr_tile.gds $(FINAL_DIR)/layout.png

$(FINAL_DIR)/dnr_tile.gds: $(RESULTS)/6_final.odb
	$(LAYOUT_FLOW) do-gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@

# pictures: floorplan over faded routing, and the placed cells by unit with the data flow
release_dnr_tile_eco = release 1.2,
release_dnr_tile4_eco = release 2.1,
release_dnr_tile4_metal = metal-only rehearsal,
PICTURE_LABEL = $(CONFIG),$(if $(release_$(CONFIG)), $(release_$(CONFIG))) $(if $(filter dnr_tile,$(LAYOUT_CONFIG)),two,four) lanes,
PICTURE_MARKS = $(if $(ECO_START),--spares$(if $(filter dnr_tile4_metal,$(CONFIG)),, --added $(ECO_REPORTS)/eco_cells.txt))
picture = $(PYTHON) flow/picture.py $(1) $< $@ --lef $(LEFS) --threads $(THREADS) --label "$(PICTURE_LABEL)" $(3) > $(2) 2>&1 \
  || { grep -v "^Warning: No mapping" $(2) | tail -5; exit 1; }

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/dnr_tile.def flow/picture.py
	$(call picture,routed,$(FINAL_DIR)/picture.log,$(PICTURE_MARKS))
	tail -1 $(FINAL_DIR)/picture.log

# hand-off views, each corner in a session of its own from constraints without driving cells
# Files are named after the configuration (dnr_tile4.lef), while the cell and module in them keep
# the design's top, dnr_tile in both, because the derivative is the same RTL with a define.
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
VIEW_NAME = $(CONFIG)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(VIEW_NAME),.gds .lef .v _func.sdc _shift.sdc \
  _slow.lib _fast.lib _slow.spef _fast.spef)

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(FINAL_DIR)/dnr_tile.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).v: $(FINAL_DIR)/dnr_tile.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME)_%.sdc: constraints/dnr_tile_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS_DIR)/$(VIEW_NAME)_%.lib $(VIEWS_DIR)/$(VIEW_NAME)_%.spef: $(RESULTS)/6_final.odb $(VIEWS_DIR)/model.sdc \
  flow/views.tcl
	DB=$< CORNER=$* LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" SDC=$(VIEWS_DIR)/model.sdc \
	  RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) $(LAYOUT_TCL) flow/views.tcl \
	  > $(VIEWS_DIR)/$*.log 2>&1

$(VIEWS_DIR)/$(VIEW_NAME)_abstract.lef: $(VIEWS_DIR)/$(VIEW_NAME)_slow.lib

# the abstract with the monitor's keep-out opened on M1 to M5
$(VIEWS_DIR)/$(VIEW_NAME).lef: $(VIEWS_DIR)/$(VIEW_NAME)_abstract.lef $(FINAL_DIR)/dnr_tile.def flow/lef_keepout.py
	$(PYTHON) flow/lef_keepout.py $< $@ --def $(FINAL_DIR)/dnr_tile.def

# read-back of the views as the partition will read them, each corner in a session of its own
VIEWS_CHECK_DIR = $(BUILD_HOME)/views_check
VIEW_INPUTS = in_valid in_data[0] in_data[335] in_data[664] col_ready hist_ready
VIEW_OUTPUTS = in_ready col_valid col_data[0] col_data[63] hist_valid hist_data[95]
VIEW_TOLERANCE_PS = 3
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS = $(filter $(PLATFORM_DIR)/lef/fakeram%,$(LEFS))
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typical,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
check_lef = $(PYTHON) scripts/views/check_lef.py $(1) --tech $(TECH_LEF) --def $(FINAL_DIR)/dnr_tile.def \
  --macro-lef $(MACRO_LEFS) --cell $(DESIGN_TOP) $(2)
compare_ports = $(PYTHON) scripts/views/compare_ports.py $(VIEWS_CHECK_DIR)/routed_$(1).ports $(2) \
  --corner $(1) --tolerance $(VIEW_TOLERANCE_PS)
port_timing = LIBS="$(call corner_libs,$(1))" SDC=$(VIEWS_DIR)/model.sdc INPUTS="$(VIEW_INPUTS)" \
  OUTPUTS="$(VIEW_OUTPUTS)" $(LAYOUT_TCL) scripts/views/port_timing.tcl

.PHONY: views-check views-check-bad clock-insertion integration-tables

views-check: $(VIEW_FILES) $(FINAL_DIR)/dnr_tile.def $(foreach corner,slow fast,\
  $(VIEWS_CHECK_DIR)/routed_$(corner).ports $(VIEWS_CHECK_DIR)/view_$(corner).ports $(VIEWS_CHECK_DIR)/netlist_$(corner).txt)
	status=0; \
	$(call check_lef,$(VIEWS_DIR)/$(VIEW_NAME).lef,--table $(VIEWS_CHECK_DIR)/pins.rst) || status=1; \
	for corner in slow fast; do \
	  $(PYTHON) scripts/views/compare_ports.py $(VIEWS_CHECK_DIR)/routed_$$corner.ports \
	    $(VIEWS_CHECK_DIR)/view_$$corner.ports --corner $$corner --tolerance $(VIEW_TOLERANCE_PS) || status=1; \
	  $(PYTHON) scripts/views/check_netlist.py $(VIEWS_CHECK_DIR)/netlist_$$corner.txt --corner $$corner \
	    --lef $(filter-out $(TECH_LEF),$(LEFS)) || status=1; \
	done; \
	exit $$status

# The read-back must fail on a LEF with one pin moved off its edge, on a LEF and a Liberty view whose
# cell is named after the derivative's files, on the abstract that still obstructs the keep-out and
# on the fast Liberty timed at the slow corner.
views-check-bad: $(VIEW_FILES) $(FINAL_DIR)/dnr_tile.def $(VIEWS_CHECK_DIR)/routed_slow.ports \
  $(VIEWS_CHECK_DIR)/swapped_slow.ports
	sed '/^  PIN in_valid$$/,/^  END in_valid$$/s/RECT  0 \([0-9.]*\) 0\.\([0-9]*\) /RECT  2 \1 2.\2 /' \
	  $(VIEWS_DIR)/$(VIEW_NAME).lef > $(VIEWS_CHECK_DIR)/moved_pin.lef
	sed 's/^MACRO $(DESIGN_TOP)$$/MACRO dnr_tile4/' $(VIEWS_DIR)/$(VIEW_NAME).lef > $(VIEWS_CHECK_DIR)/renamed.lef
	sed 's/^\( *cell ("\)$(DESIGN_TOP)")/\1dnr_tile4")/' $(VIEWS_DIR)/$(VIEW_NAME)_slow.lib \
	  > $(VIEWS_CHECK_DIR)/renamed_slow.lib
	passed=0; failed=0; \
	if bash scripts/expect_fail.sh "FAIL  pin edges: 1 off: in_valid on no edge" \
	  $(call check_lef,$(VIEWS_CHECK_DIR)/moved_pin.lef); then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "FAIL  cell: macro dnr_tile4, design top $(DESIGN_TOP)" \
	  $(call check_lef,$(VIEWS_CHECK_DIR)/renamed.lef); then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "cell dnr_tile4, not $(DESIGN_TOP)" $(PYTHON) scripts/views/liberty_top.py \
	  $(VIEWS_CHECK_DIR)/renamed_slow.lib --cell $(DESIGN_TOP) -o $(VIEWS_CHECK_DIR)/renamed_top.v; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "FAIL  keep-out open: obstructed on M1 M2 M3 M4 M5" \
	  $(call check_lef,$(VIEWS_DIR)/$(VIEW_NAME)_abstract.lef); then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "FAIL view timing slow" \
	  $(call compare_ports,slow,$(VIEWS_CHECK_DIR)/swapped_slow.ports); then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	echo "views-check-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

$(VIEWS_CHECK_DIR)/routed_%.ports: $(RESULTS)/6_final.odb $(VIEWS_DIR)/$(VIEW_NAME)_%.spef $(VIEWS_DIR)/model.sdc \
  scripts/views/port_timing.tcl
	@mkdir -p $(@D)
	DB=$< SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_$*.spef $(call port_timing,$*) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -E '^(PERIOD|INPUT|OUTPUT) ' $@.log > $@

$(VIEWS_CHECK_DIR)/view_%.ports: $(VIEWS_DIR)/$(VIEW_NAME)_%.lib $(VIEWS_DIR)/model.sdc scripts/views/port_timing.tcl \
  scripts/views/liberty_top.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views/liberty_top.py $< --cell $(DESIGN_TOP) -o $(@D)/view_$*_top.v
	VIEW=$< TOP=$(@D)/view_$*_top.v $(call port_timing,$*) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -E '^(PERIOD|INPUT|OUTPUT) ' $@.log > $@

# the fast view where the slow one belongs
$(VIEWS_CHECK_DIR)/swapped_slow.ports: $(VIEWS_DIR)/$(VIEW_NAME)_fast.lib $(VIEWS_DIR)/model.sdc \
  scripts/views/port_timing.tcl scripts/views/liberty_top.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views/liberty_top.py $< --cell $(DESIGN_TOP) -o $(@D)/swapped_slow_top.v
	VIEW=$< TOP=$(@D)/swapped_slow_top.v $(call port_timing,slow) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -E '^(PERIOD|INPUT|OUTPUT) ' $@.log > $@

$(VIEWS_CHECK_DIR)/netlist_%.txt: $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/$(VIEW_NAME)_%.spef \
  scripts/views/netlist_check.tcl
	@mkdir -p $(@D)
	LEFS="$(LEFS)" LIBS="$(call corner_libs,$*)" NETLIST=$< DESIGN_TOP=$(DESIGN_TOP) \
	  SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_$*.spef UNANNOTATED=$(@D)/unannotated_$*.txt \
	  $(LAYOUT_TCL) scripts/views/netlist_check.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	mv $@.log $@

# pin and power-strap tables of the integration notes, from the LEF view
INTEGRATION_PINS ?= doc/integration_pins$(if $(filter-out dnr_tile,$(CONFIG)),_$(CONFIG)).inc

integration-tables: $(VIEW_FILES) $(FINAL_DIR)/dnr_tile.def
	$(call check_lef,$(VIEWS_DIR)/$(VIEW_NAME).lef,--table $(INTEGRATION_PINS) \
	  --source "the LEF view of commit $$(git rev-parse --short HEAD)")

# insertion delay of both clocks at SS, TT and FF; ASAP7 has one set of extraction rules, so TT
# takes the slow SPEF
clock-insertion: $(foreach corner,slow typical fast,$(VIEWS_CHECK_DIR)/insertion_$(corner).txt)
	cat $^

$(VIEWS_CHECK_DIR)/insertion_%.txt: $(RESULTS)/6_final.odb $(VIEW_FILES) scripts/views/clock_insertion.tcl
	@mkdir -p $(@D)
	DB=$< SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_$(if $(filter fast,$*),fast,slow).spef LIBS="$(call corner_libs,$*)" \
	  SDC=$(VIEWS_DIR)/model.sdc CORNER=$* $(LAYOUT_TCL) scripts/views/clock_insertion.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	grep '^INSERTION ' $@.log > $@

# cell, clock, power and timing figures of the build, for the run records
BUILD_DIR = $(patsubst %/,%,$(dir $(FLOW_DIR)))
FIGURES_DEF ?= $(FINAL_DIR)/dnr_tile.def
FIGURES ?= $(FLOW_DIR)/reports/layout_figures.json

layout-figures: $(FIGURES_DEF)
	$(PYTHON) scripts/layout_figures.py measure --build $(BUILD_DIR) --def $(FIGURES_DEF) --out $(FIGURES)

# The figures must fail on a DEF without its NETS section and on a power log that lost a run.
FIGURES_BAD ?= $(CHECK_DIR)/figures_bad

layout-figures-bad: $(FINAL_DIR)/dnr_tile.def $(OWN_DIR)/power.log
	rm -rf $(FIGURES_BAD)
	mkdir -p $(FIGURES_BAD)/own
	sed '/^NETS /,/^END NETS/d' $(FINAL_DIR)/dnr_tile.def > $(FIGURES_BAD)/no_nets.def
	grep -v '^workload .* at SS:' $(OWN_DIR)/power.log > $(FIGURES_BAD)/own/power.log
	ln -s $(abspath $(OWN_DIR)/power) $(FIGURES_BAD)/own/power
	passed=0; failed=0; \
	if bash scripts/expect_fail.sh "has no NETS section" $(PYTHON) scripts/layout_figures.py measure \
	  --build $(BUILD_DIR) --def $(FIGURES_BAD)/no_nets.def --out $(FIGURES_BAD)/no_nets.json; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "has no workload run at SS" $(PYTHON) scripts/layout_figures.py measure \
	  --build $(BUILD_DIR) --own $(FIGURES_BAD)/own --out $(FIGURES_BAD)/no_run.json; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	echo "layout-figures-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

# size page from the synthesized netlist, its unit figures and the final DEF
SIZE_DIR = $(BUILD_HOME)/size
size_report = $(PYTHON) scripts/size_report.py --units $(1) --netlist $(NETLIST) --def $(2) --lef $(LEFS) \
  --sources $(LAYOUT_SOURCES) --out $(3)

# pages of the size and power summaries: doc/size.rst and doc/power.rst for the two-lane block,
# doc/size_CONFIG.rst and doc/power_CONFIG.rst for the derivative and each ECO configuration
PAGE_SUFFIX = $(if $(filter dnr_tile,$(CONFIG)),,_$(CONFIG))

# An ECO layout is the released one with copied cones, not a layout of its own synthesized netlist,
# which the page takes it for, so the page refuses the ECO configurations.
size-report: $(if $(ECO_START),size-report-eco,$(NETLIST) $(FINAL_DIR)/dnr_tile.def)
	$(call size_report,$(UNITS),$(FINAL_DIR)/dnr_tile.def,doc/size$(PAGE_SUFFIX).rst)

.PHONY: size-report-eco
size-report-eco:
	@echo "size-report: $(CONFIG) is an ECO layout, which the size page does not describe (see the power page's ECO cells)"; exit 1

# The page must fail on unit figures without the sequencer and on a DEF that lacks one of its
# cells.
size-report-bad: $(NETLIST) $(FINAL_DIR)/dnr_tile.def
	@mkdir -p $(SIZE_DIR)
	sed '/"u_sequencer": {/,/}/d' $(UNITS) > $(SIZE_DIR)/missing_unit.json
	sed '0,/^ *- u_ingress\./{//d}' $(FINAL_DIR)/dnr_tile.def > $(SIZE_DIR)/short.def
	passed=0; failed=0; \
	if bash scripts/expect_fail.sh "no synthesis figures for unit sequencer" \
	  $(call size_report,$(SIZE_DIR)/missing_unit.json,$(FINAL_DIR)/dnr_tile.def,$(SIZE_DIR)/missing_unit.rst); \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "COMPONENTS header gives" \
	  $(call size_report,$(UNITS),$(SIZE_DIR)/short.def,$(SIZE_DIR)/short.rst); \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	rm -f $(SIZE_DIR)/short.def; \
	echo "size-report-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

# clock network power of the workload at TT, by level, master and role, from the own power check's
# activity
CLOCK_POWER_DIR ?= $(OWN_DIR)/clock_power

clock-power: THREADS = 2
clock-power: $(FINAL_DIR)/dnr_tile.def $(OWN_DIR)/power.log
	THREADS=$(THREADS) $(PYTHON) scripts/clock_power.py measure --build $(BUILD_DIR) --work $(OWN_DIR)/power \
	  --out $(CLOCK_POWER_DIR)

# The measurement must fail without the workload's pin activity, and on a layout whose clock tree
# holds a cell that the trace does not follow, so that the traced cells fall short of the power
# report's clock group.
CLOCK_POWER_BAD ?= $(OWN_DIR)/clock_power_bad

clock-power-bad: THREADS = 2
clock-power-bad: $(FINAL_DIR)/dnr_tile.def $(OWN_DIR)/power.log
	rm -rf $(CLOCK_POWER_BAD)
	mkdir -p $(CLOCK_POWER_BAD)/no_activity/inputs $(CLOCK_POWER_BAD)/and_gate/inputs
	ln -s $(abspath $(OWN_DIR)/power/inputs/dnr_tile.def) $(abspath $(OWN_DIR)/power/inputs/6_final.spef) \
	  $(CLOCK_POWER_BAD)/no_activity/inputs/
	sed -E '0,/^( +- clkbuf_leaf_[^ ]+ )BUF[^ ]+/s//\1AND2x2_ASAP7_75t_L/' $(OWN_DIR)/power/inputs/dnr_tile.def \
	  > $(CLOCK_POWER_BAD)/and_gate/inputs/dnr_tile.def
	ln -s $(abspath $(OWN_DIR)/power/inputs/6_final.spef) $(CLOCK_POWER_BAD)/and_gate/inputs/
	ln -s $(abspath $(OWN_DIR)/power/workload_pins.saif) $(CLOCK_POWER_BAD)/and_gate/
	passed=0; failed=0; \
	if bash scripts/expect_fail.sh "missing file $(CLOCK_POWER_BAD)/no_activity/workload_pins.saif" \
	  $(PYTHON) scripts/clock_power.py measure --build $(BUILD_DIR) --work $(CLOCK_POWER_BAD)/no_activity \
	  --out $(CLOCK_POWER_BAD)/no_activity/out; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if THREADS=$(THREADS) bash scripts/expect_fail.sh "the Clock group of report_power" \
	  $(PYTHON) scripts/clock_power.py measure --def $(CLOCK_POWER_BAD)/and_gate/inputs/dnr_tile.def \
	  --work $(CLOCK_POWER_BAD)/and_gate --out $(CLOCK_POWER_BAD)/and_gate/out; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	echo "clock-power-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

# hold slack of the flow after the tree and after routing against sign-off's, end by end, at FF,
# from which the flow's hold margins are set (flow/config.mk)
HOLD_GAP_DIR = $(FLOW_DIR)/hold_gap
hold_slack = DB=$(RESULTS)/$(1) SDC=$(FUNC_SDC) LIBS="$(FAST_LIBS)" PARASITICS=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT=$(HOLD_GAP_DIR)/$(3).tsv $(LAYOUT_TCL) flow/hold_slack.tcl \
  > $(HOLD_GAP_DIR)/$(3).log 2>&1 || { tail -5 $(HOLD_GAP_DIR)/$(3).log; exit 1; }

hold-gap: $(FLOW_DIR)/reports/hold_gap.rst

$(FLOW_DIR)/reports/hold_gap.rst: $(RESULTS)/6_final.odb flow/hold_slack.tcl scripts/hold_gap.py
	test -s $(SIGNOFF_DIR)/parasitics/FF.spef
	@mkdir -p $(HOLD_GAP_DIR) $(@D)
	$(call hold_slack,4_cts.odb,placement,placed)
	$(call hold_slack,5_route.odb,extracted,routed)
	$(call hold_slack,6_final.odb,$(SIGNOFF_DIR)/parasitics/FF.spef,signoff)
	$(PYTHON) scripts/hold_gap.py --signoff $(HOLD_GAP_DIR)/signoff.tsv --placed $(HOLD_GAP_DIR)/placed.tsv \
	  --routed $(HOLD_GAP_DIR)/routed.tsv --label "the layout of commit $$(git rev-parse --short HEAD)" --out $@

# The gap must fail on a slack table with a line that does not parse.
hold-gap-bad: $(FLOW_DIR)/reports/hold_gap.rst
	sed '3s/\t[-0-9.]*$$/\t12,5/' $(HOLD_GAP_DIR)/signoff.tsv > $(HOLD_GAP_DIR)/bad.tsv
	bash scripts/expect_fail.sh "line does not parse" $(PYTHON) scripts/hold_gap.py --signoff $(HOLD_GAP_DIR)/bad.tsv \
	  --placed $(HOLD_GAP_DIR)/placed.tsv --routed $(HOLD_GAP_DIR)/routed.tsv --label bad --out $(HOLD_GAP_DIR)/bad.rst

# commit of release 1.0, the start layout of the frozen check
RELEASE_1_0 = 5d9fdda
RELEASE_1_0_DIR = build/release_1.0
RELEASE_1_0_DEF = $(RELEASE_1_0_DIR)/src/build/flow/final/dnr_tile.def
RELEASE_1_0_STAMP = $(RELEASE_1_0_DIR)/built_$(RELEASE_1_0)_$(THREADS)_threads

.PHONY: release-1.0 pins-release-1.0

release-1.0: $(RELEASE_1_0_STAMP)

# Nothing of the 1.0 build is committed, so its own flow rebuilds it from an export of the commit.
# That flow repeats bit for bit only at a fixed thread count, which the stamp names.
$(RELEASE_1_0_STAMP):
	@git cat-file -e '$(RELEASE_1_0)^{commit}' 2>/dev/null \
	  || { echo "commit $(RELEASE_1_0) of release 1.0 is not in this clone (a shallow one?)"; exit 1; }
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) -C $(RELEASE_1_0_DIR)/src final THREADS=$(THREADS) \
	  > $(RELEASE_1_0_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_1_0_DIR)/build.log; exit 1; }
	test -s $(RELEASE_1_0_DEF)
	sha256sum $(RELEASE_1_0_DEF) | tee $@

# the 1.0 layout's signal pin positions, which the flow keeps (flow/pins.tcl)
pins-release-1.0: $(RELEASE_1_0_STAMP)
	$(PYTHON) flow/pin_positions.py $(RELEASE_1_0_DEF) --label "the layout of release 1.0, commit $(RELEASE_1_0)" \
	  --out flow/pins_release_1.0.tcl

# sign-off of the whole block, both modes and every corner, from a clean build, then the own
# checks and the read-back of the views
# RECORD=1 renews runs/signoff.csv from this run's figures, and RELEASE=1 holds the run to the
# release bars, with nothing open.
SIGNOFF_JOBS ?= 6
RECORD ?= 0
RELEASE ?= 0

signoff:
	$(MAKE) clean
	$(if $(filter dnr_tile,$(CONFIG)),$(MAKE) release-1.0 THREADS=8)
	$(if $(ECO_START),$(MAKE) start-layout THREADS=$(THREADS))
	$(MAKE) final gds views $(if $(ECO_START),eco-reference) THREADS=$(THREADS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record) \
	  $(if $(filter 1,$(RELEASE)),--release) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views-check views-check-bad THREADS=$(THREADS) || status=1; \
	$(if $(ECO_START),$(MAKE) revision-ties revision-ties-bad eco-equivalence THREADS=$(THREADS) || status=1;) \
	exit $$status

# the ten worst setup endpoints at SS and hold endpoints at FF, on sign-off's parasitics
worst-paths: $(FLOW_DIR)/reports/worst_paths.rst

$(FLOW_DIR)/reports/worst_paths.rst: $(RESULTS)/6_final.odb flow/worst_paths.tcl scripts/worst_paths.py
	@mkdir -p $(@D)
	test -s $(SIGNOFF_DIR)/parasitics/SS.spef && test -s $(SIGNOFF_DIR)/parasitics/FF.spef
	DB=$< SDC=$(FUNC_SDC) LIBS="$(SLOW_LIBS)" SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef CHECK=max COUNT=10 \
	  OUT=$(@D)/worst_setup_SS.tsv $(LAYOUT_TCL) flow/worst_paths.tcl > $(@D)/worst_setup_SS.log 2>&1
	DB=$< SDC=$(FUNC_SDC) LIBS="$(FAST_LIBS)" SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef CHECK=min COUNT=10 \
	  OUT=$(@D)/worst_hold_FF.tsv $(LAYOUT_TCL) flow/worst_paths.tcl > $(@D)/worst_hold_FF.log 2>&1
	$(PYTHON) scripts/worst_paths.py --setup $(@D)/worst_setup_SS.tsv --hold $(@D)/worst_hold_FF.tsv \
	  --label "the layout of commit $$(git rev-parse --short HEAD)" --out $@

# each SRAM's clock lead, hold buffers and hold slack at its inputs, at FF on sign-off's parasitics
# (the flow's extraction where no sign-off run has left them)
macro-clocks: $(FLOW_DIR)/reports/macro_clocks_FF.tsv

$(FLOW_DIR)/reports/macro_clocks_FF.tsv: $(RESULTS)/6_final.odb flow/macro_clocks.tcl FORCE
	@mkdir -p $(@D)
	@echo "macro clocks at FF on $(call routed_spef,FF)"
	DB=$< SDC=$(FUNC_SDC) LIBS="$(FAST_LIBS)" SPEF=$(call routed_spef,FF) OUT=$@ \
	  $(LAYOUT_TCL) flow/macro_clocks.tcl > $(@D)/macro_clocks_FF.log 2>&1
	column -t $@

# clk arrival at each register on a port path against the mean, at SS and FF (sign-off's port
# skew limit is 5% of the period), on sign-off's parasitics where a sign-off run has left them and
# on the flow's extraction otherwise
port-registers: $(FLOW_DIR)/reports/port_registers_SS.tsv $(FLOW_DIR)/reports/port_registers_FF.tsv

routed_spef = $(if $(wildcard $(SIGNOFF_DIR)/parasitics/$(1).spef),$(SIGNOFF_DIR)/parasitics/$(1).spef,$(RESULTS)/6_final.spef)

$(FLOW_DIR)/reports/port_registers_%.tsv: $(RESULTS)/6_final.odb flow/port_registers.tcl FORCE
	@mkdir -p $(@D)
	@echo "port registers at $* on $(call routed_spef,$*)"
	DB=$< SDC=$(FUNC_SDC) LIBS="$(if $(filter SS,$*),$(SLOW_LIBS),$(FAST_LIBS))" SPEF=$(call routed_spef,$*) OUT=$@ \
	  $(LAYOUT_TCL) flow/port_registers.tcl > $(@D)/port_registers_$*.log 2>&1 || { tail -5 $(@D)/port_registers_$*.log; exit 1; }
	grep '^PORT_REGISTERS' $(@D)/port_registers_$*.log

# routing demand of the global route, with the edges over capacity marked
congestion-map: $(FLOW_DIR)/reports/congestion.png

$(FLOW_DIR)/reports/congestion.png: $(DEF_DIR)/5_1_grt.def scripts/congestion_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/congestion_map.py $(RESULTS)/route.guide $< \
	  --congestion $(ORFS_DIR)/reports/asap7/dnr_tile/base/congestion_post_recover_power.rpt \
	  --log $(ORFS_DIR)/logs/asap7/dnr_tile/base/5_1_grt.log \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --out $@

# own check of the clock tree's insertion delay, spread and SRAM leads on the routed layout
clock-budget:
	CONFIG=$(CONFIG) THREADS=4 bash scripts/own/run_all.sh clock-budget

# the project's own checks of the targets that sign-off does not measure (scripts/own/)
own-checks:
	CONFIG=$(CONFIG) THREADS=4 bash scripts/own/run_all.sh

# power summary page from the own power check's activity and a whole sign-off run's drop
POWER_DIR = $(BUILD_HOME)/power
POWER_SIGNOFF ?= $(SIGNOFF_DIR)
LAYOUT_SOURCES = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/routed_repair.tcl flow
SPARE_CONFIG = $(filter dnr_tile_eco dnr_tile4_eco,$(CONFIG))
SPARE_REPORT = $(FLOW_DIR)/reports/spares
SPARES_OPTION = $(if $(SPARE_CONFIG),--spares $(SPARE_REPORT).rst)
power_summary = env LAYOUT="$(LAYOUT_TCL)" $(PYTHON) scripts/power_summary.py --sources $(LAYOUT_SOURCES) \
  --def $(FINAL_DIR)/dnr_tile.def --spef $(RESULTS)/6_final.spef --own $(1) --signoff $(2) --work $(POWER_DIR) \
  --out $(3) --baseline-commit $(if $(filter dnr_tile,$(CONFIG)),$(RELEASE_1_0),none) $(SPARES_OPTION)

power-summary: THREADS = 4
power-summary: $(FINAL_DIR)/dnr_tile.def $(OWN_DIR)/power.log $(if $(SPARE_CONFIG),$(SPARE_REPORT).rst)
	$(call power_summary,$(OWN_DIR),$(POWER_SIGNOFF),doc/power$(PAGE_SUFFIX).rst)

$(OWN_DIR)/power.log: | $(FINAL_DIR)/dnr_tile.def
	CONFIG=$(CONFIG) THREADS=4 bash scripts/own/run_all.sh power

# The summary must fail on a drop report line that it can't read, on a missing run and on a 1.0 page
# without its TT clock network row.
POWER_BAD = $(POWER_DIR)/bad

power-summary-bad: $(OWN_DIR)/power.log $(if $(SPARE_CONFIG),$(SPARE_REPORT).rst)
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/signoff/ir $(POWER_BAD)/own
	cp $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/ir/VSS.log $(POWER_BAD)/signoff/
	mv $(POWER_BAD)/signoff/VSS.log $(POWER_BAD)/signoff/ir/
	sed 's/^Worstcase IR drop: .*/Worstcase IR drop: 5,17 mV/' $(POWER_SIGNOFF)/ir/VDD.log > $(POWER_BAD)/signoff/ir/VDD.log
	grep -v '^workload .* at SS:' $(OWN_DIR)/power.log > $(POWER_BAD)/own/power.log
	ln -s $(abspath $(OWN_DIR)/power) $(POWER_BAD)/own/power
	git show $(RELEASE_1_0):doc/power.rst > $(POWER_BAD)/release_1.0.rst
	sed '0,/^clock network /{//d}' $(POWER_BAD)/release_1.0.rst > $(POWER_BAD)/baseline.rst
	passed=0; failed=0; \
	if bash scripts/expect_fail.sh "line does not parse: Worstcase IR drop" \
	  $(call power_summary,$(OWN_DIR),$(POWER_BAD)/signoff,$(POWER_BAD)/drop.rst); \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "has no workload run at SS" \
	  $(call power_summary,$(POWER_BAD)/own,$(POWER_SIGNOFF),$(POWER_BAD)/run.rst); \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "has no row 'clock network'" \
	  $(call power_summary,$(OWN_DIR),$(POWER_SIGNOFF),$(POWER_BAD)/baseline_row.rst) \
	  --baseline-page $(POWER_BAD)/baseline.rst; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	$(if $(SPARE_CONFIG),cp $(SPARE_REPORT).rst $(POWER_BAD)/spares.rst; \
	  sed 's/"sha256": "[0-9a-f]*"/"sha256": "0"/' $(SPARE_REPORT).json > $(POWER_BAD)/spares.json; \
	  if bash scripts/expect_fail.sh "is of another layout than" \
	  $(call power_summary,$(OWN_DIR),$(POWER_SIGNOFF),$(POWER_BAD)/spares_page.rst) --spares $(POWER_BAD)/spares.rst; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi;) \
	echo "power-summary-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

$(DEF_DIR)/%.def: $(RESULTS)/%.odb
	@mkdir -p $(DEF_DIR)
	DB=$< DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(DEF_DIR)/$*.log 2>&1

$(FLOW_DIR)/reports/%.timing: $(RESULTS)/%.odb $(FUNC_SDC)
	@mkdir -p $(@D)
	DB=$< SDC=$(FUNC_SDC) LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCKS=$(if $(filter 3_%,$*),ideal,propagated) \
	  $(LAYOUT_TCL) flow/report_timing.tcl > $@.log 2>&1
	sed -n '/^worst slack/,$$p' $@.log > $@
	head -2 $@

$(FLOW_DIR)/placement.png: $(DEF_DIR)/3_place.def flow/picture.py
	$(call picture,placement,$(FLOW_DIR)/picture.log)
	tail -1 $(FLOW_DIR)/picture.log

# CI: the flow through global placement, held to its constraints, macros and supplies
ci-flow: $(CHECK_DIR)/3_3_place_gp.passed

$(CHECK_DIR)/%.passed: $(RESULTS)/%.odb $(FUNC_SDC) $(SHIFT_SDC) flow/check_placed.tcl
	@mkdir -p $(CHECK_DIR)
	for mode in func shift; do \
	  DB=$< SDC=constraints/dnr_tile_$$mode.sdc LIBS="$(SLOW_LIBS)" GRID_ONLY=$(if $(filter 3_3%,$*),1,0) \
	    $(LAYOUT_TCL) flow/check_placed.tcl > $(CHECK_DIR)/$*.$$mode.log 2>&1 \
	    || { grep "CHECK FAIL" $(CHECK_DIR)/$*.$$mode.log; tail -3 $(CHECK_DIR)/$*.$$mode.log; exit 1; }; \
	done
	@echo "$* passed the CI checks in both modes"
	touch $@

# equivalence of the CI flow's last netlist with the RTL
equivalence: $(FLOW_DIR)/equivalence/passed

$(FLOW_DIR)/netlists/%.v: $(RESULTS)/%.odb
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(LAYOUT_TCL) flow/write_netlist.tcl > $(@D)/$*.log 2>&1

$(FLOW_DIR)/equivalence/passed: $(FLOW_DIR)/netlists/3_3_place_gp.v $(NETLIST)
	@mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" DEFINES="$(DEFINES)" NETLIST=$< STAGES=$(SYNTH_DIR)/stages LIBS="$(SLOW_LIBS)" WORK=$(@D) THREADS=$(THREADS) \
	  $(EQUIVALENCE) > $(FLOW_DIR)/equivalence.log 2>&1 || { tail -5 $(FLOW_DIR)/equivalence.log; exit 1; }
	tail -1 $(FLOW_DIR)/equivalence.log
	touch $@

# floorplan and scan targets on the placed DEF
CHECKED_DEF ?= $(DEF_DIR)/3_place.def
check_floorplan = $(PYTHON) scripts/check_floorplan.py $(1) --settings flow/config.mk $(FLOORPLAN_MK) \
  $(wildcard flow/$(LAYOUT_CONFIG).mk) $(2) --lef $(LEFS)

check-floorplan: $(CHECKED_DEF)
	$(call check_floorplan,$(CHECKED_DEF))

# The checker must fail on a wrong top routing layer, on a macro that lost its mirror and on a die
# drawn as in the first layouts, 2.16 um around the configuration's core on every side, which is
# not 2:1 (368.82 x 186.57 um around the two-lane core).
check-floorplan-bad: $(CHECKED_DEF)
	@mkdir -p $(CHECK_DIR)
	sed '0,/\(fakeram[^ ]* + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' \
	  $(CHECKED_DEF) > $(CHECK_DIR)/unmirrored.def
	awk '$$2 == "CORE_AREA" { printf "export DIE_AREA = 0.000 0.000 %.3f %.3f\n", $$6 - $$4 + 4.32, $$7 - $$5 + 4.32 }' \
	  $(FLOORPLAN_MK) > $(CHECK_DIR)/old_die.mk
	test -s $(CHECK_DIR)/old_die.mk
	sed "s/^DIEAREA .*/DIEAREA ( 0 0 ) ( $$(awk '{ printf "%.0f %.0f", $$6 * 1000, $$7 * 1000 }' $(CHECK_DIR)/old_die.mk) ) ;/" \
	  $(CHECKED_DEF) > $(CHECK_DIR)/old_die.def
	passed=0; failed=0; \
	if ! $(call check_floorplan,$(CHECKED_DEF),tests/cases/wrong_routing_layer.mk) > $(CHECK_DIR)/wrong_layer.txt \
	  && grep "FAIL  routing layers" $(CHECK_DIR)/wrong_layer.txt; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if ! $(call check_floorplan,$(CHECK_DIR)/unmirrored.def) > $(CHECK_DIR)/unmirrored.txt \
	  && grep "FAIL  macros" $(CHECK_DIR)/unmirrored.txt; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if ! $(call check_floorplan,$(CHECK_DIR)/old_die.def,$(CHECK_DIR)/old_die.mk) > $(CHECK_DIR)/old_die.txt \
	  && grep "FAIL  aspect" $(CHECK_DIR)/old_die.txt; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	echo "check-floorplan-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

# The picture script must stop on a DEF that lacks a channel region, a macro or the keep-out.
PICTURE_BAD = "/^ *- channel_nd /d:no region channel_nd" \
  "/^ *- u_mem_col_b_odd\.u_macro /d:no macro u_mem_col_b_odd.u_macro" \
  "/^ *- PLACEMENT RECT /d:no hard placement blockage"

check-pictures-bad: $(CHECKED_DEF)
	@mkdir -p $(CHECK_DIR)
	passed=0; failed=0; \
	for case in $(PICTURE_BAD); do \
	  sed "$${case%%:*}" $(CHECKED_DEF) > $(CHECK_DIR)/picture_bad.def; \
	  if ! $(PYTHON) flow/picture.py placement $(CHECK_DIR)/picture_bad.def $(CHECK_DIR)/picture_bad.png \
	      --lef $(LEFS) --threads $(THREADS) > $(CHECK_DIR)/picture_bad.txt 2>&1 \
	    && grep -F "$${case#*:}" $(CHECK_DIR)/picture_bad.txt; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "check-pictures-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

# The normalizer's slot budget check must stop a four-lane elaboration whose lead is one cycle
# longer, and only that one.
norm-budget-bad:
	ELABORATE="$(ELABORATE)" bash scripts/norm_budget_bad.sh build/dnr_tile4/checks/norm_budget

# sign-off's early checks of constraints and taps on the placed design
early: $(CHECKED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECKED_DEF) --out $(FLOW_DIR)/signoff_early

clean:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR) $(VIEWS_CHECK_DIR) $(if $(ECO_START),$(BUILD_HOME)/src)

# tile timing at the pixel ports (Interface specification, Tile timing), from the bench's workload
# test on the RTL with the port monitor bound into the bench
INTERFACE_TIMING_DIR = $(BUILD_HOME)/interface_timing
INTERFACE_TIMING_LOG = $(INTERFACE_TIMING_DIR)/workload.log
INTERFACE_MONITOR = tests/interface/dnr_port_monitor.sv
configuration_settings = settings=$$(CONFIG=$(CONFIG) PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/own/configuration.py --shell); \
  eval "$$settings"

.PHONY: interface-timing interface-timing-bad

interface-timing: $(INTERFACE_TIMING_LOG) scripts/interface_timing.py
	$(configuration_settings); \
	$(PYTHON) scripts/interface_timing.py $< --lanes $$lanes | tee $(INTERFACE_TIMING_DIR)/figures.txt

$(INTERFACE_TIMING_LOG): $(RTL_FILES) $(wildcard tb/models/*.sv) tb/dnr_tile_tb.sv $(INTERFACE_MONITOR) $(DESIGN_JSON) \
  $(wildcard tests/cases/*.hex) tools/simulate.sh
	@mkdir -p $(@D)
	printf '$(CURDIR)/%s\n' $(filter %.sv,$^) > $(@D)/files.f
	$(configuration_settings); \
	start=$$SECONDS; \
	DEFINES="$$defines" bash tools/simulate.sh rtl $(@D)/files.f dnr_tile_tb +test=workload +seed=1 > $@.run 2>&1 \
	  || { tail -5 $@.run; exit 1; }; \
	echo "workload test of $(CONFIG) on the RTL: $$((SECONDS - start)) s"
	mv $@.run $@

# The figures must fail on a log without the history beats, on one that lost a colour beat and on
# one in which in_ready never falls after a tile.
interface-timing-bad: $(INTERFACE_TIMING_LOG)
	grep -v '^PORT [0-9]* hist ' $< > $(INTERFACE_TIMING_DIR)/no_history.log
	awk '/^PORT [0-9]* col / && ++beats == 300 { next } { print }' $< > $(INTERFACE_TIMING_DIR)/lost_colour.log
	grep -v '^PORT [0-9]* in_ready 0$$' $< > $(INTERFACE_TIMING_DIR)/ready_high.log
	passed=0; failed=0; \
	if bash scripts/expect_fail.sh "has no history beats" \
	  $(PYTHON) scripts/interface_timing.py $(INTERFACE_TIMING_DIR)/no_history.log; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "tile 1 has 255 colour beats" \
	  $(PYTHON) scripts/interface_timing.py $(INTERFACE_TIMING_DIR)/lost_colour.log; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	if bash scripts/expect_fail.sh "in_ready does not fall and rise again" \
	  $(PYTHON) scripts/interface_timing.py $(INTERFACE_TIMING_DIR)/ready_high.log; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	echo "interface-timing-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

# functional ECO on a released routed database
# The patched copy of the RTL and bench, its synthesis, then the ECO's sessions, each saving its
# databases under the ECO's own results: the cones and spares placed and routed, the routed repair
# over every end, and fill. The flow's final report, GDS and views follow as for a released build.
START_HOME = $(home_$(ECO_START))
START_RESULTS = $(START_HOME)/flow/orfs/results/asap7/dnr_tile/base
ECO_REPORTS = $(FLOW_DIR)/reports/eco
ECO_RUN = $(LAYOUT_FLOW) run RUN_LOG_NAME_STEM=$(basename $(@F))

.PHONY: eco-source eco
eco-source: $(ECO_SOURCE)
eco: $(RESULTS)/6_1_fill.odb

$(ECO_SOURCE): rtl tb/dnr_tile_tb.sv $(wildcard rtl/*.sv) eco/rtl.patch eco/tb.patch
	rm -rf $(@D)
	mkdir -p $(@D)/tb
	cp -r rtl $(@D)/rtl
	cp tb/dnr_tile_tb.sv $(@D)/tb/
	patch -s -p1 -d $(@D) < eco/rtl.patch
	patch -s -p1 -d $(@D) < eco/tb.patch
	touch $@

# The reference netlist of the equivalence check: the start's synthesis (for the rehearsal, the
# four-lane ECO's reference) with the patch's cones copied in and the dead gates swept, as on the
# routed block. At four lanes the fresh synthesis of the patched copy rebuilds the variance unit's
# moment sums in another form, which the check leaves undecided, so it takes this netlist.
REFERENCE_DIR = $(FLOW_DIR)/eco_reference
START_REFERENCE = $(if $(filter dnr_tile4_metal,$(CONFIG)),$(START_HOME)/flow/eco_reference/dnr_tile.v,$(START_HOME)/flow/synth/dnr_tile.v)

.PHONY: eco-reference
eco-reference: $(REFERENCE_DIR)/dnr_tile.v

$(REFERENCE_DIR)/dnr_tile.v: $(NETLIST) $(START_REFERENCE) flow/eco_cones.py flow/eco_patch.tcl flow/eco_reference.tcl
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --layout $(START_REFERENCE) --synthesis $(NETLIST) \
	  --lib $(SLOW_LIBS) --inserted $(SIGNOFF_CONFIG) --keep 'u_ring_node.u_revision.*' \
	  --patch $(@D)/patch.json --report $(@D)/cones.txt
	LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)" NETLIST_IN=$(START_REFERENCE) PATCH=$(@D)/patch.json ADDED=$(@D)/added_cells.txt \
	  REMOVED=$(@D)/removed_cells.txt NETLIST_OUT=$@ DNR_ROOT=$(CURDIR) $(LAYOUT_TCL) flow/eco_reference.tcl \
	  > $(@D)/reference.log 2>&1 || { tail -5 $(@D)/reference.log; exit 1; }
	grep FLW-1311 $(@D)/reference.log

$(START_HOME)/flow/eco_reference/dnr_tile.v: | start-layout

# the start layout, built in its own configuration
.PHONY: start-layout
start-layout:
	$(MAKE) final $(if $(start_$(ECO_START)),eco-reference) CONFIG=$(ECO_START) THREADS=$(THREADS)

$(START_RESULTS)/6_final.odb $(START_HOME)/flow/final/dnr_tile.v: | start-layout

ifneq ($(ECO_START),)
ifeq ($(CONFIG),dnr_tile4_metal)
# metal-only rehearsal: one revision bit reconnected to the other tie beside it
$(RESULTS)/6_1_fill.odb: $(START_RESULTS)/6_final.odb $(NETLIST) flow/eco_metal.tcl
	@mkdir -p $(RESULTS) $(ECO_REPORTS)
	cp $(START_RESULTS)/6_final.odb $(RESULTS)/eco_0_start.odb
	cp $(START_RESULTS)/6_final.sdc $(RESULTS)/eco_0_start.sdc
	ECO_REPORTS=$(abspath $(ECO_REPORTS)) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl
	cp $(RESULTS)/eco_0_start.sdc $(RESULTS)/5_route.sdc
	cp $(RESULTS)/eco_0_start.sdc $(RESULTS)/6_1_fill.sdc
else
$(FLOW_DIR)/eco/patch.json: $(NETLIST) $(START_HOME)/flow/final/dnr_tile.v flow/eco_cones.py $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --layout $(START_HOME)/flow/final/dnr_tile.v --synthesis $(NETLIST) \
	  --lib $(SLOW_LIBS) --inserted $(SIGNOFF_CONFIG) --keep 'u_ring_node.u_revision.*' \
	  --patch $@ --report $(@D)/cones.txt
	tail -3 $(@D)/cones.txt

# cones, spares and revision ties, placed with the start cells locked and routed
$(RESULTS)/eco_3_route.odb: $(START_RESULTS)/6_final.odb $(FLOW_DIR)/eco/patch.json flow/eco_route.tcl \
  flow/eco_patch.tcl flow/eco_spares.tcl
	@mkdir -p $(RESULTS) $(ECO_REPORTS)
	cp $(START_RESULTS)/6_final.odb $(RESULTS)/eco_0_start.odb
	cp $(START_RESULTS)/6_final.sdc $(RESULTS)/eco_0_start.sdc
	ECO_PATCH=$(abspath $(FLOW_DIR)/eco/patch.json) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl

# the released routed repair over every end under its margins
$(RESULTS)/eco_4_repair.odb: $(RESULTS)/eco_3_route.odb tools/eco_routed_repair.tcl flow/eco_repair.tcl
	ECO_REPORTS=$(abspath $(ECO_REPORTS)) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl

$(RESULTS)/6_1_fill.odb: $(RESULTS)/eco_4_repair.odb flow/eco_fill.tcl
	ECO_REPORTS=$(abspath $(ECO_REPORTS)) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl
	cp $(RESULTS)/eco_0_start.sdc $(RESULTS)/5_route.sdc
	cp $(RESULTS)/eco_0_start.sdc $(RESULTS)/6_1_fill.sdc
endif
endif

# each metal revision bit on its own tie into the read path, in the patched synthesis and the
# layout, and the check seen to fail on copies with a bit folded, shared or of the wrong value
.PHONY: revision-ties revision-ties-bad
REVISION = $(if $(filter dnr_tile4_metal,$(CONFIG)),1,0)

revision-ties: $(NETLIST) $(FINAL_DIR)/dnr_tile.v
	$(PYTHON) scripts/eco/revision_ties.py $(NETLIST) --expect-revision $(REVISION) | tail -1
	$(PYTHON) scripts/eco/revision_ties.py $(FINAL_DIR)/dnr_tile.v --expect-revision $(REVISION) | tail -1

revision-ties-bad: $(FINAL_DIR)/dnr_tile.v
	bash scripts/eco/revision_ties_bad.sh $(FINAL_DIR)/dnr_tile.v $(REVISION) | tail -1

# spare cells of an ECO layout: islands, reach, leakage at TT and SS, and the ECO's other cells
.PHONY: spare-report spare-report-bad
spare_report = env LAYOUT="$(LAYOUT_TCL)" $(PYTHON) scripts/eco/spare_report.py

spare-report: THREADS = 2
spare-report: $(if $(SPARE_CONFIG),$(SPARE_REPORT).rst,FORCE)
	$(if $(SPARE_CONFIG),,@echo "spare-report is for dnr_tile_eco and dnr_tile4_eco, not $(CONFIG)"; exit 1)

$(SPARE_REPORT).rst: $(FINAL_DIR)/dnr_tile.def $(RESULTS)/6_final.spef $(ECO_REPORTS)/eco_cells.txt \
  scripts/eco/spare_report.py scripts/eco/spare_report.tcl
	$(spare_report) --def $(FINAL_DIR)/dnr_tile.def --spef $(RESULTS)/6_final.spef --sdc $(FUNC_SDC) \
	  --eco-cells $(ECO_REPORTS)/eco_cells.txt --slow-libs $(SLOW_LIBS) --work $(SPARE_REPORT) \
	  --rst $@ --json $(SPARE_REPORT).json > $(SPARE_REPORT).log 2>&1 || { tail -3 $(SPARE_REPORT).log; exit 1; }
	tail -3 $(SPARE_REPORT).log

spare-report-bad: THREADS = 1
spare-report-bad: $(FINAL_DIR)/dnr_tile.def $(ECO_REPORTS)/eco_cells.txt
	LAYOUT="$(LAYOUT_TCL)" bash scripts/eco/spare_report_bad.sh $(FINAL_DIR)/dnr_tile.def \
	  $(ECO_REPORTS)/eco_cells.txt $(SPARE_REPORT)_bad | tail -1

# the ECO's final netlist proved equal to the patched RTL, which sign-off's rtl check compares
# partly by random cycles
.PHONY: eco-equivalence
eco-equivalence: $(FLOW_DIR)/eco_equivalence/passed

$(FLOW_DIR)/eco_equivalence/passed: $(FINAL_DIR)/dnr_tile.v $(NETLIST)
	@mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" DEFINES="$(DEFINES)" NETLIST=$< STAGES=$(SYNTH_DIR)/stages LIBS="$(SLOW_LIBS)" WORK=$(@D) THREADS=$(THREADS) \
	  $(EQUIVALENCE) > $(FLOW_DIR)/eco_equivalence.log 2>&1 || { tail -5 $(FLOW_DIR)/eco_equivalence.log; exit 1; }
	tail -1 $(FLOW_DIR)/eco_equivalence.log | cut -c1-160
	touch $@

# spare islands, ECO cells and the rehearsal's changed net in the windows of sign-off's drc draws
# (DRC_DRAWS: output folders of whole or drc-only sign-off runs on this layout)
.PHONY: drc-coverage drc-coverage-bad
DRC_DRAWS ?= $(SIGNOFF_DIR)
CELL_LEFS = $(filter-out $(TECH_LEF),$(LEFS))
drc_coverage = $(PYTHON_EXE) scripts/eco/drc_coverage.py --def $(FINAL_DIR)/dnr_tile.def --lef $(CELL_LEFS) \
  $(if $(filter dnr_tile4_metal,$(CONFIG)),--cells $(START_HOME)/flow/reports/eco/eco_cells.txt \
  --nets $(ECO_REPORTS)/rerouted_nets.txt,--cells $(ECO_REPORTS)/eco_cells.txt)

# The draws read the DEF as it was: the coverage reads it without making it again.
drc-coverage:
	$(drc_coverage) --draws $(DRC_DRAWS)

drc-coverage-bad:
	PYTHON=$(PYTHON_EXE) bash scripts/eco/drc_coverage_bad.sh $(FINAL_DIR)/dnr_tile.def $(firstword $(DRC_DRAWS)) \
	  $(FLOW_DIR)/reports/drc_coverage_bad | tail -1
