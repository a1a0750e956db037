# Commands of the team's tools, included by the top-level Makefile
# synthesis: gatesyn, layout: laypnr, equivalence: eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# synthesis, with the stages that guide the equivalence check
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(DEFINES)" SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# the ORFS flow with the layout tool in OpenROAD's place
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_DIR)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DNR_ROOT=$(CURDIR) DNR_CONFIG=$(LAYOUT_CONFIG) \
  DNR_NETLIST=$(abspath $(NETLIST)) DNR_FLOORPLAN=$(abspath $(FLOORPLAN_MK))

# a script of OpenROAD commands in the layout tool
LAYOUT_TCL = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# equivalence of the last netlist of the CI flow with the RTL
EQUIVALENCE = tools/eqcheck.sh

# presence and versions of the tools above
CHECK_TOOLS = bash tools/check_tools.sh

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

# the global router's overflow summary lines in a stage log (tools/router_log.py reads them too)
ROUTE_SUMMARY = grep -h "GRT-9010\|GRT-9011"

# elaboration alone, for the design's elaboration checks
ELABORATE = bash tools/elaborate.sh
