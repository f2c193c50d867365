# Taupo-A2A transpose engine: build, checks and hand-off views
#
# Tool commands live in tools/tools.mk; layout stages in flow/<level>/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build

-include tools/tools.mk
-include model/protocol/model.mk
-include flow/a2a_partition/partition.mk
-include flow/a2a_engine/engine.mk
-include scripts/checks.mk
-include tools/equivalence.mk
-include scripts/docs/docs.mk
-include flow/common/handoff.mk
-include scripts/gatesim/gatesim.mk
-include scripts/static_checks.mk
-include scripts/ir/ir.mk
-include scripts/clock_tree/clock_tree.mk

.PHONY: help
help:
	@echo "make test        the CI checks (function, coverage and mutants, both levels routed, layout sign-off checks, own checks)"
	@echo "make model       the two protocol models (outside CI)"
	@echo "make partition   the partition to GDS"
	@echo "make engine      the top to GDS"
	@echo "make signoff     both levels to GDS, the whole sign-off of each, and the own checks"

.PHONY: partition
partition: partition-final partition-picture

# Every level from the RTL to GDS, the whole sign-off of each level, one at a
# time, and the project's own checks. Each step runs even if one before it
# failed; the target fails if any did.
SIGNOFF_WHOLE_JOBS ?= 4
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory partition-final engine-final partition-picture engine-picture || failed=1; \
	for level in a2a_partition a2a_engine; do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_WHOLE_JOBS) --out $(BUILD)/signoff/$$level || failed=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

# CI: each step logs to build/test/, every step runs, and the target fails
# if any step failed that signoff/pending does not list under the step's
# name (a key without a colon), or passed although it is listed
TEST_LOG := $(BUILD)/test
SIGNOFF_JOBS ?= 8
TEST_STEPS := tools function-partition function-engine latency partition-flow engine-flow \
  early-partition early-engine layout-partition layout-engine floorplan-partition floorplan-engine \
  floorplan-bad-input equivalence-partition equivalence-engine gatesim-scan-partition \
  gatesim-scan-engine gatesim-reset-x gatesim-bist gatesim-bad-input flat-timing-slow \
  flat-timing-fast flat-timing-bad-input cell-share cell-share-bad-input clock-tree-partition \
  clock-tree-engine clock-tree-bad-input ir-summary ir-bad-input

.PHONY: test $(addprefix test-,$(TEST_STEPS))
test:
	@mkdir -p $(TEST_LOG); rm -f $(TEST_LOG)/*.status
	@for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  listed=$$(awk -v key="$$step" '$$1 == key' signoff/pending | wc -l); \
	  if $(MAKE) --no-print-directory test-$$step > $(TEST_LOG)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  if [ $$listed -gt 0 ]; then \
	    if [ $$result = FAIL ]; then result=listed; else result=FAIL; echo "    passes but signoff/pending lists it: remove the row" >> $(TEST_LOG)/$$step.log; fi; \
	  fi; \
	  echo "$$result" > $(TEST_LOG)/$$step.status; \
	  printf '%-24s %-6s %5ss\n' $$step $$result $$(( $$(date +%s) - start )); \
	  if [ $$result != pass ]; then tail -15 $(TEST_LOG)/$$step.log | sed 's/^/    /'; fi; \
	done
	@passed=$$(grep -lx pass $(TEST_LOG)/*.status | wc -l); listed=$$(grep -lx listed $(TEST_LOG)/*.status | wc -l); \
	  failed=$$(grep -lx FAIL $(TEST_LOG)/*.status | wc -l); \
	  echo "$$passed passed, $$listed failed as signoff/pending lists, $$failed failed"; test $$failed -eq 0

test-tools: tools-check

test-function-partition:
	signoff run signoff/a2a_partition.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_function

test-function-engine:
	signoff run signoff/a2a_engine.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_function

test-latency: latency

test-partition-flow: partition-final partition-picture

test-engine-flow: engine-final engine-picture

test-early-partition:
	signoff run signoff/a2a_partition.toml --early build/a2a_partition/placed.def -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_early

test-early-engine:
	signoff run signoff/a2a_engine.toml --early build/a2a_engine/placed.def -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_early

# The routed layouts against the sign-off command's placement, macro, grid,
# routing, constraint and slack checks; a miss fails unless signoff/pending
# lists it.
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,sdc,constrained,slack
test-layout-partition:
	signoff run signoff/a2a_partition.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_layout

test-layout-engine:
	signoff run signoff/a2a_engine.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_layout

test-floorplan-partition test-floorplan-engine test-floorplan-bad-input: test-floorplan-%: floorplan-check-%

test-equivalence-partition: equivalence-partition

test-equivalence-engine: equivalence-engine

# The project's own checks on the routed layouts
OWN_CHECKS := gatesim-scan-partition gatesim-scan-engine gatesim-reset-x gatesim-bist gatesim-bad-input \
  flat-timing-slow flat-timing-fast flat-timing-bad-input cell-share cell-share-bad-input \
  clock-tree-partition clock-tree-engine clock-tree-bad-input ir-summary ir-bad-input
$(addprefix test-,$(OWN_CHECKS)): test-%: %
