# Team tools and how the flow calls them

ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS ?= 5

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis of one level
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,MACROS,EXTRA_OPTIONS)
# MACROS are kit macro names or Liberty files; EXTRA_OPTIONS are further
# options of tools/synth.tcl (-keep, -blackbox, -stages, -registers, -effort).
synthesize = mkdir -p $(4) && $(SYNTHESIS_TOOL) $(TOOLS_DIR)/synth.tcl \
  -top $(1) -files $(2) -sdc $(3) -sdc_dir /opt/signoff -out $(4) \
  -macros "$(5)" -threads $(THREADS) $(6) > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# One layout step: an OpenROAD Tcl script run by the place-and-route tool
# $(call layout_step,SCRIPT,LOG)
LAYOUT_HOOKS := PLACE_REPORT_HOOK=$(abspath $(TOOLS_DIR)/hooks/place_report.tcl) \
  ROUTE_REPAIR_HOOK=$(abspath $(TOOLS_DIR)/hooks/route_repair.tcl) \
  SPINE_LAYERS_HOOK=$(abspath $(TOOLS_DIR)/hooks/spine_layers.tcl) \
  CLOCK_REPAIR_HOOK=$(abspath $(TOOLS_DIR)/hooks/clock_repair.tcl) \
  WORKLOAD_ACTIVITY_HOOK=$(abspath $(TOOLS_DIR)/hooks/workload_activity.tcl)
layout_step = env $(LAYOUT_HOOKS) THREADS=$(THREADS) \
  $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# One simulation run in four states
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
simulate = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

# Every tool the flow and the checks call must be installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL) signoff openroad verilator klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIVALENCE_TOOL) --version; signoff --version

endif
