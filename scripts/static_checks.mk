# The project's own checks on the routed netlists, parasitics and DEFs

include tools/tools.mk

STATIC_BUILD := build/static_checks

# Flat timing across the hierarchy, one corner a run
# A timing run that loads several corners mixes their clock latencies into the
# port budgets, so each corner gets a run of its own.
FLAT_TIMING_SCRIPT := scripts/flat_timing/flat_timing.tcl
FLAT_TIMING_ENGINE_NETLIST ?= build/a2a_engine/final.v
FLAT_TIMING_PARTITION_NETLIST ?= build/a2a_partition/final.v
FLAT_TIMING_SDC ?= constraints/a2a_engine/func.sdc
FLAT_TIMING_MAX_UNANNOTATED ?= 0
flat_engine_spef = $(or $(FLAT_TIMING_ENGINE_SPEF),build/a2a_engine/final_$(1).spef)
flat_partition_spef = $(or $(FLAT_TIMING_PARTITION_SPEF),build/a2a_partition/final_$(1).spef)

# $(call flat_timing,CORNER,REPORT_DIR,PARTITION_SPEF)
flat_timing = mkdir -p $(2) && rm -f $(2)/summary.txt && CORNER=$(1) REPORT_DIR=$(abspath $(2)) \
  ENGINE_NETLIST=$(abspath $(FLAT_TIMING_ENGINE_NETLIST)) \
  PARTITION_NETLIST=$(abspath $(FLAT_TIMING_PARTITION_NETLIST)) \
  ENGINE_SPEF=$(abspath $(call flat_engine_spef,$(1))) PARTITION_SPEF="$(abspath $(3))" \
  SDC=$(abspath $(FLAT_TIMING_SDC)) MAX_UNANNOTATED=$(FLAT_TIMING_MAX_UNANNOTATED) \
  $(call layout_step,$(FLAT_TIMING_SCRIPT),$(2)/flat_timing.log)

.PHONY: flat-timing-slow flat-timing-fast flat-timing-bad-input
flat-timing-slow flat-timing-fast flat-timing-bad-input: THREADS := 3

flat-timing-slow flat-timing-fast: flat-timing-%:
	@$(call flat_timing,$*,$(STATIC_BUILD)/flat_timing_$*,$(call flat_partition_spef,$*))
	@cat $(STATIC_BUILD)/flat_timing_$*/summary.txt

# The check must fail when a partition copy has no SPEF, and when one net of
# a copy is a million times more resistive than extracted (egress_valid of
# u_partition3, whose path to egress3_valid must then fail setup). The factor
# is that large so that the path stands out even in a layout that already
# fails elsewhere.
FLAT_BAD := $(STATIC_BUILD)/flat_timing_bad_input
FLAT_BAD_SPEF := $(call flat_partition_spef,slow)
FLAT_BAD_MISSING := $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) \
  $(FLAT_BAD)/absent.spef $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF)
FLAT_BAD_RESISTIVE := $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(FLAT_BAD)/resistive.spef \
  $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF)

flat-timing-bad-input:
	@mkdir -p $(FLAT_BAD); rm -f $(FLAT_BAD)/absent.spef
	@if ( $(call flat_timing,slow,$(FLAT_BAD)/missing,$(FLAT_BAD_MISSING)) ) > /dev/null; then \
	  echo "flat timing passed with no SPEF for u_partition5"; exit 1; \
	fi
	@grep -q "missing SPEF for u_partition5" $(FLAT_BAD)/missing/summary.txt || { cat $(FLAT_BAD)/missing/flat_timing.log; exit 1; }
	python3 scripts/flat_timing/scale_net_resistance.py --port egress_valid --factor 1e6 \
	  $(FLAT_BAD_SPEF) $(FLAT_BAD)/resistive.spef
	@if ( $(call flat_timing,slow,$(FLAT_BAD)/resistive,$(FLAT_BAD_RESISTIVE)) ) > /dev/null; then \
	  echo "flat timing passed with a resistive egress_valid net in u_partition3"; exit 1; \
	fi
	@grep -qE "u_partition3 +out +setup +-[0-9.]+ .*-> egress3_valid$$" $(FLAT_BAD)/resistive/summary.txt \
	  || { cat $(FLAT_BAD)/resistive/summary.txt; exit 1; }
	@grep -E "FAULT|u_partition3 +out +setup" $(FLAT_BAD)/missing/flat_timing.log $(FLAT_BAD)/resistive/flat_timing.log
	@echo "flat timing failed on both bad inputs, as it must"

# SLVT share and hold-buffer area of each level
CELL_SHARE_PARTITION_DEF ?= build/a2a_partition/final.def
CELL_SHARE_ENGINE_DEF ?= build/a2a_engine/final.def
CELL_SHARE_PARTITION_LEF ?= build/a2a_engine/views/a2a_partition.lef
CELL_SHARE_KIT_LEFS = $(shell printf '%s\n' 'source flow/common/platform.tcl' 'source flow/a2a_partition/config.tcl' \
  'puts [concat $$cell_lefs [lmap macro $$macro_names {macro_lef $$macro}]]' | tclsh)
cell_share = python3 scripts/cell_share/cell_share.py $(addprefix --lef ,$(CELL_SHARE_KIT_LEFS) $(CELL_SHARE_PARTITION_LEF))

.PHONY: cell-share cell-share-bad-input
cell-share:
	@mkdir -p $(STATIC_BUILD)
	@$(cell_share) --summary $(STATIC_BUILD)/cell_share.txt \
	  a2a_partition=$(CELL_SHARE_PARTITION_DEF) a2a_engine=$(CELL_SHARE_ENGINE_DEF)

# The check must fail on a layout over the SLVT cap, and on one whose hold
# buffers take 7% of the cell area or more
cell-share-bad-input:
	@mkdir -p $(STATIC_BUILD)
	@for case in slvt hold; do \
	  if $(cell_share) $${case}_over=tests/cases/cell_share/$${case}_over.def > $(STATIC_BUILD)/cell_share_$$case.log 2>&1; then \
	    cat $(STATIC_BUILD)/cell_share_$$case.log; echo "the cell share check passed $${case}_over.def"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$case $${case}_over:" $(STATIC_BUILD)/cell_share_$$case.log || { cat $(STATIC_BUILD)/cell_share_$$case.log; exit 1; }; \
	  grep "^FAIL" $(STATIC_BUILD)/cell_share_$$case.log; \
	done
	@echo "the cell share check failed on both bad inputs, as it must"
