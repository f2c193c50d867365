# Static IR drop per rail: each level alone, and the two summed

include tools/tools.mk
include flow/common/content.mk

IR_BUILD := build/ir
IR_SCRIPTS := scripts/ir
IR_PARTITION_LAYOUT ?= build/a2a_partition/final.def
IR_ENGINE_LAYOUT ?= build/a2a_engine/final.def
IR_PARTITION_LEF ?= build/a2a_engine/views/a2a_partition.lef
IR_PARTITION_LIB ?= build/a2a_engine/views/a2a_partition_typical.lib
IR_PARTITIONS := $(addprefix u_partition,0 1 2 3 4 5 6 7)
IR_HOOKS := $(wildcard tools/hooks/workload_activity.tcl)

# Load case and limit
IR_LOAD_FACTOR := 1.25
IR_LIMIT_PCT := 3.0

# A bump lands on the M9 strap under it, across the strap's width
IR_BUMP_SIZE := 1.6

# The case that must fail: every power ten times over
IR_BAD_OVERLOAD := 10

ir-% $(IR_BUILD)/%: THREADS := 3

# Workload run with the ports dumped, cut to its full-load window
IR_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IR_BENCH_FILES = $(shell python3 -c "import json; design = json.load(open('designs/a2a_engine.json')); \
  print(' '.join(design['files'] + ['tb/macros/fakeram_256x128.v', 'tb/macros/fakeram7_256x32.v'] + design['bench']['files']))")
IR_SIMULATION_FILES = $(IR_BENCH_FILES) $(IR_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(IR_KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(IR_KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(IR_SCRIPTS)/activity_dump.sv

$(IR_BUILD)/workload.f: designs/a2a_engine.json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(IR_SIMULATION_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(IR_BUILD)/workload.vcd: $(IR_BUILD)/workload.f $(IR_SIMULATION_FILES) $(IR_SCRIPTS)/activity_window.py
	$(call simulate,$<,a2a_engine_tb,$(IR_BUILD)/workload.log,+test=workload +activity_vcd=$(IR_BUILD)/workload_full.vcd)
	python3 $(IR_SCRIPTS)/activity_window.py $(IR_BUILD)/workload_full.vcd $@ \
	  --blocks $(IR_PARTITIONS) --block-activity $(IR_BUILD)/block_activity.tsv > $(IR_BUILD)/workload_window.txt \
	  || { rm -f $@; exit 1; }
	rm -f $(IR_BUILD)/workload_full.vcd
	@cat $(IR_BUILD)/workload_window.txt

$(IR_BUILD)/block_activity.tsv: $(IR_BUILD)/workload.vcd
	@test -f $@

# Partition alone, once for each copy's activity
IR_PARTITION_RUN = LAYOUT=$(IR_PARTITION_LAYOUT) SDC=constraints/a2a_partition/func.sdc \
  ACTIVITY=$(IR_BUILD)/workload.vcd ACTIVITY_SCOPE=a2a_engine_tb/dut INSTANCES="$(IR_PARTITIONS)" \
  LOAD_FACTOR=$(IR_LOAD_FACTOR)

$(IR_BUILD)/a2a_partition.sum: $(IR_PARTITION_LAYOUT) $(IR_BUILD)/workload.vcd \
    $(wildcard constraints/a2a_partition/*.sdc) $(IR_SCRIPTS)/common.tcl $(IR_SCRIPTS)/partition.tcl \
    flow/common/platform.tcl $(IR_HOOKS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(IR_BUILD)/a2a_partition.rpt: $(IR_BUILD)/a2a_partition.sum
	rm -f $@
	$(IR_PARTITION_RUN) OVERLOAD=1 OUT_DIR=$(IR_BUILD)/a2a_partition REPORT=$@ \
	  $(call layout_step,$(IR_SCRIPTS)/partition.tcl,$(IR_BUILD)/a2a_partition.log)

# Top, fed from the bumps, with each partition drawing its own run's power
$(IR_BUILD)/a2a_engine.sum: $(IR_ENGINE_LAYOUT) $(IR_PARTITION_LEF) $(IR_PARTITION_LIB) \
    $(IR_BUILD)/a2a_partition.rpt $(IR_BUILD)/workload.vcd $(IR_BUILD)/block_activity.tsv signoff/a2a_engine.toml \
    $(wildcard constraints/a2a_engine/*.sdc) $(IR_SCRIPTS)/common.tcl $(IR_SCRIPTS)/engine.tcl \
    flow/common/platform.tcl $(IR_HOOKS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(IR_BUILD)/a2a_engine.rpt: $(IR_BUILD)/a2a_engine.sum
	rm -f $@
	LAYOUT=$(IR_ENGINE_LAYOUT) PARTITION_LEF=$(IR_PARTITION_LEF) PARTITION_LIB=$(IR_PARTITION_LIB) \
	  SDC=constraints/a2a_engine/func.sdc ACTIVITY=$(IR_BUILD)/workload.vcd ACTIVITY_SCOPE=a2a_engine_tb/dut \
	  BLOCK_ACTIVITY=$(IR_BUILD)/block_activity.tsv \
	  PARTITION_POWER=$(IR_BUILD)/a2a_partition/a2a_partition_power.tsv SOURCES=signoff/a2a_engine.toml \
	  BUMP_SIZE=$(IR_BUMP_SIZE) LOAD_FACTOR=$(IR_LOAD_FACTOR) OVERLOAD=1 OUT_DIR=$(IR_BUILD)/a2a_engine REPORT=$@ \
	  $(call layout_step,$(IR_SCRIPTS)/engine.tcl,$(IR_BUILD)/a2a_engine.log)

# Each rail's drop per level and summed, against the limit
ir_summary = python3 $(IR_SCRIPTS)/summary.py $(1) $(IR_BUILD)/a2a_engine.rpt --limit-pct $(IR_LIMIT_PCT) \
  --partition-limits signoff/a2a_partition.limits.toml --engine-limits signoff/a2a_engine.limits.toml

.PHONY: ir-partition ir-engine ir-summary ir-bad-input
ir-partition: $(IR_BUILD)/a2a_partition.rpt
	@cat $<

ir-engine: $(IR_BUILD)/a2a_engine.rpt
	@cat $<

ir-summary: $(IR_BUILD)/a2a_partition.rpt $(IR_BUILD)/a2a_engine.rpt
	@$(call ir_summary,$(IR_BUILD)/a2a_partition.rpt) > $(IR_BUILD)/summary.txt; \
	  status=$$?; cat $(IR_BUILD)/summary.txt; exit $$status

# The check must fail on a partition that draws ten times its power
ir-bad-input: $(IR_BUILD)/a2a_partition.sum $(IR_BUILD)/a2a_engine.rpt
	@mkdir -p $(IR_BUILD)/bad_input
	@rm -f $(IR_BUILD)/bad_input/a2a_partition.rpt
	$(IR_PARTITION_RUN) OVERLOAD=$(IR_BAD_OVERLOAD) OUT_DIR=$(IR_BUILD)/bad_input \
	  REPORT=$(IR_BUILD)/bad_input/a2a_partition.rpt \
	  $(call layout_step,$(IR_SCRIPTS)/partition.tcl,$(IR_BUILD)/bad_input/a2a_partition.log)
	@if $(call ir_summary,$(IR_BUILD)/bad_input/a2a_partition.rpt) > $(IR_BUILD)/bad_input/summary.txt; then \
	  cat $(IR_BUILD)/bad_input/summary.txt; echo "the IR check passed a partition at ten times its power"; exit 1; \
	fi
	@grep -q "^VDD  a2a_partition .*over its share" $(IR_BUILD)/bad_input/summary.txt \
	  && grep -q "^IR FAIL: VDD a2a_partition .* over its .* share" $(IR_BUILD)/bad_input/summary.txt \
	  || { cat $(IR_BUILD)/bad_input/summary.txt; echo "the IR check failed on the bad input for another reason"; exit 1; }
	@cat $(IR_BUILD)/bad_input/summary.txt
	@echo "the IR check failed on the bad input, as it must"
