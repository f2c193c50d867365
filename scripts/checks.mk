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

# The engine bench's TAP tests with one crossing into the core a core cycle
# late: the start bits' synchronizers, then the Test-Logic-Reset indication's.
# A simulation model of the synchronizer, which makes the instances named by
# +synchronizer_late one cycle slower, replaces the RTL's.
ENGINE_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/a2a_engine.json'))['bench']['files']))")
CROSSING_SKEW_LATE := u_start_synchronizer u_reset_state_synchronizer

$(CHECKS_BUILD)/crossing_skew.f: designs/a2a_engine.json scripts/crossing_skew/a2a_synchronizer.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(filter-out rtl/cells/a2a_synchronizer.sv,$(ENGINE_DESIGN_FILES)) scripts/crossing_skew/a2a_synchronizer.sv \
	  $(MACRO_MODELS) $(KIT_CELL_MODELS) $(ENGINE_BENCH_FILES) > $@

.PHONY: crossing-skew $(addprefix crossing-skew-,$(CROSSING_SKEW_LATE))
crossing-skew: $(addprefix crossing-skew-,$(CROSSING_SKEW_LATE))

$(addprefix crossing-skew-,$(CROSSING_SKEW_LATE)): crossing-skew-%: $(CHECKS_BUILD)/crossing_skew.f
	$(call simulate,$<,a2a_engine_tb,$(CHECKS_BUILD)/crossing_skew_$*.log,+test=tap_random +period_ns=0.714 +synchronizer_late=$*)
	@grep -q "^BENCH PASS" $(CHECKS_BUILD)/crossing_skew_$*.log || { grep -E "error|BENCH" $(CHECKS_BUILD)/crossing_skew_$*.log | tail; exit 1; }
	@echo "tap_random passes with $* a core cycle late"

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
