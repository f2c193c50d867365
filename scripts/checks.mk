# The project's own checks that run in simulation

include tools/tools.mk

CHECKS_BUILD := build/checks
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
ENGINE_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/a2a_engine.json'))['files']))")
MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v

# Ingress and egress latency against the specification's limits
$(CHECKS_BUILD)/latency.f: designs/a2a_engine.json scripts/latency/latency_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(ENGINE_DESIGN_FILES) $(MACRO_MODELS) $(KIT_CELL_MODELS) scripts/latency/latency_tb.sv > $@

.PHONY: latency
latency: $(CHECKS_BUILD)/latency.f
	$(call simulate,$<,latency_tb,$(CHECKS_BUILD)/latency.log,)
	@grep -E "^FIGURE|LATENCY PASS" $(CHECKS_BUILD)/latency.log
	@grep -q "LATENCY PASS" $(CHECKS_BUILD)/latency.log

# Floorplan and scan targets of each placed level
FLOORPLAN_CHECK := openroad -no_splash -exit scripts/check_floorplan.tcl

.PHONY: floorplan-check-partition floorplan-check-engine floorplan-check-bad-input
floorplan-check-partition:
	LEVEL=a2a_partition $(FLOORPLAN_CHECK)

floorplan-check-engine:
	LEVEL=a2a_engine $(FLOORPLAN_CHECK)

# The check must fail on settings that let signals onto a supply layer
floorplan-check-bad-input:
	@mkdir -p $(CHECKS_BUILD)
	@if LEVEL=a2a_partition LEVEL_SETTINGS=tests/cases/floorplan_top_layer/a2a_partition.tcl \
	    $(FLOORPLAN_CHECK) > $(CHECKS_BUILD)/floorplan_bad_input.log 2>&1; then \
	  echo "the floorplan check passed a layout whose signals reach M7"; exit 1; \
	fi
	@grep -q "wanted M6" $(CHECKS_BUILD)/floorplan_bad_input.log || { cat $(CHECKS_BUILD)/floorplan_bad_input.log; exit 1; }
	@echo "the floorplan check failed on the bad input, as it must"
