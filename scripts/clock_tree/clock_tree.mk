# Clock tree measurement of each level, at the slow and the fast corner

include tools/tools.mk

CLOCK_TREE_BUILD := build/clock_tree
CLOCK_TREE_SCRIPTS := scripts/clock_tree
CLOCK_TREE_CORNERS := slow fast
CLOCK_TREE_THREADS ?= 3

# Databases
# The routed database with its extracted parasitics once the level is final,
# and until then the database after the clock tree, with estimated wires.
CLOCK_TREE_PARTITION_FINAL = $(wildcard build/a2a_partition/6_final.odb)
CLOCK_TREE_PARTITION_DB ?= $(if $(CLOCK_TREE_PARTITION_FINAL),build/a2a_partition/6_final.odb,build/a2a_partition/4_1_cts.odb)
CLOCK_TREE_PARTITION_SPEF ?= $(if $(CLOCK_TREE_PARTITION_FINAL),build/a2a_partition/final_$$corner.spef)
CLOCK_TREE_ENGINE_FINAL = $(wildcard build/a2a_engine/12_final.odb)
CLOCK_TREE_ENGINE_DB ?= $(if $(CLOCK_TREE_ENGINE_FINAL),build/a2a_engine/12_final.odb,build/a2a_engine/9_cts.odb)
CLOCK_TREE_ENGINE_SPEF ?= $(if $(CLOCK_TREE_ENGINE_FINAL),build/a2a_engine/final_$$corner.spef)
CLOCK_TREE_PARTITION_VIEWS ?= build/a2a_engine/views

# Summary lines of every report present
CLOCK_TREE_REPORTS := $(foreach level,a2a_partition a2a_engine,$(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_BUILD)/$(level)_$(corner).rpt))
clock_tree_summary = for report in $(CLOCK_TREE_REPORTS); do \
    if [ -f $$report ]; then grep -h '^Summary' $$report; fi; \
  done > $(CLOCK_TREE_BUILD)/summary.txt; \
  cat $(CLOCK_TREE_BUILD)/summary.txt

.PHONY: clock-tree-partition clock-tree-engine clock-tree-bad-input
clock-tree-partition clock-tree-engine clock-tree-bad-input: THREADS := $(CLOCK_TREE_THREADS)

# Every corner runs even when one fails, and the target fails if any did.
clock-tree-partition:
	@mkdir -p $(CLOCK_TREE_BUILD)
	@status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  ( CORNER=$$corner DATABASE=$(CLOCK_TREE_PARTITION_DB) SPEF=$(CLOCK_TREE_PARTITION_SPEF) \
	    SDC=constraints/a2a_partition/func.sdc REPORT=$(CLOCK_TREE_BUILD)/a2a_partition_$$corner.rpt \
	    $(call layout_step,$(CLOCK_TREE_SCRIPTS)/partition.tcl,$(CLOCK_TREE_BUILD)/a2a_partition_$$corner.log) ) || status=1; \
	done; \
	$(clock_tree_summary); \
	exit $$status

# The top reads each corner's partition report, so clock-tree-partition runs first.
clock-tree-engine:
	@mkdir -p $(CLOCK_TREE_BUILD)
	@status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  ( CORNER=$$corner DATABASE=$(CLOCK_TREE_ENGINE_DB) SPEF=$(CLOCK_TREE_ENGINE_SPEF) \
	    SDC=constraints/a2a_engine/func.sdc PARTITION_LIB=$(CLOCK_TREE_PARTITION_VIEWS)/a2a_partition_$$corner.lib \
	    PARTITION_REPORT=$(CLOCK_TREE_BUILD)/a2a_partition_$$corner.rpt REPORT=$(CLOCK_TREE_BUILD)/a2a_engine_$$corner.rpt \
	    $(call layout_step,$(CLOCK_TREE_SCRIPTS)/engine.tcl,$(CLOCK_TREE_BUILD)/a2a_engine_$$corner.log) ) || status=1; \
	done; \
	$(clock_tree_summary); \
	exit $$status

# The check must fail on a partition whose SRAM branch hangs off a register
# leaf instead of the clock port.
CLOCK_TREE_BAD_INPUT := $(CLOCK_TREE_BUILD)/bad_input
clock-tree-bad-input:
	@mkdir -p $(CLOCK_TREE_BAD_INPUT)
	@DATABASE=$(CLOCK_TREE_PARTITION_DB) CASE_DATABASE=$(CLOCK_TREE_BAD_INPUT)/late_sram.odb \
	  $(call layout_step,$(CLOCK_TREE_SCRIPTS)/late_sram_case.tcl,$(CLOCK_TREE_BAD_INPUT)/late_sram_case.log)
	@if ( CORNER=slow DATABASE=$(CLOCK_TREE_BAD_INPUT)/late_sram.odb SPEF= SDC=constraints/a2a_partition/func.sdc \
	    REPORT=$(CLOCK_TREE_BAD_INPUT)/a2a_partition_slow.rpt \
	    $(call layout_step,$(CLOCK_TREE_SCRIPTS)/partition.tcl,$(CLOCK_TREE_BAD_INPUT)/check.log) ) > /dev/null; then \
	  echo "the clock tree check passed a partition whose SRAMs are clocked from a register leaf"; exit 1; \
	fi
	@grep -q "is not early" $(CLOCK_TREE_BAD_INPUT)/a2a_partition_slow.rpt \
	  || { echo "the clock tree check failed on the bad input, but not for its late SRAMs"; tail -20 $(CLOCK_TREE_BAD_INPUT)/check.log; exit 1; }
	@grep "is not early" $(CLOCK_TREE_BAD_INPUT)/a2a_partition_slow.rpt | head -3
	@echo "the clock tree check failed on the bad input, as it must"
