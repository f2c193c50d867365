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
# name (a key without a colon), or passed although it is listed. Steps run
# in four lanes side by side; a step waits for the one named before it in
# its lane, and the lanes after the flows wait for the level they read.
TEST_LOG := $(BUILD)/test
SIGNOFF_JOBS ?= 4
TEST_LANES ?= 4
TEST_LANE_FUNCTION := tools function-partition function-engine latency crossing-skew
TEST_LANE_ENGINE := partition-flow engine-flow layout-engine early-engine
TEST_LANE_PARTITION := early-partition layout-partition floorplan-partition equivalence-partition
TEST_LANE_CHECKS := floorplan-engine floorplan-bad-input equivalence-engine gatesim-reset-x-rtl gatesim-scan-partition \
  gatesim-scan-engine gatesim-reset-x gatesim-bist gatesim-bad-input flat-timing-slow \
  flat-timing-fast flat-timing-bad-input cell-share cell-share-bad-input clock-tree-partition \
  clock-tree-engine clock-tree-bad-input ir-summary ir-bad-input
TEST_STEPS := $(TEST_LANE_FUNCTION) $(TEST_LANE_ENGINE) $(TEST_LANE_PARTITION) $(TEST_LANE_CHECKS)

lane_order = $(if $(word 2,$(1)),$(TEST_LOG)/$(word 2,$(1)).status: $(TEST_LOG)/$(word 1,$(1)).status$(newline)$(call lane_order,$(wordlist 2,$(words $(1)),$(1))))
define newline


endef
$(eval $(call lane_order,$(TEST_LANE_FUNCTION)))
$(eval $(call lane_order,$(TEST_LANE_ENGINE)))
$(eval $(call lane_order,$(TEST_LANE_PARTITION)))
$(eval $(call lane_order,$(TEST_LANE_CHECKS)))
$(TEST_LOG)/$(firstword $(TEST_LANE_PARTITION)).status: $(TEST_LOG)/partition-flow.status
$(TEST_LOG)/$(firstword $(TEST_LANE_CHECKS)).status: $(TEST_LOG)/engine-flow.status

$(TEST_LOG)/%.status:
	@start=$$(date +%s); \
	listed=$$(awk -v key="$*" '$$1 == key' signoff/pending | wc -l); \
	if $(MAKE) --no-print-directory test-$* > $(TEST_LOG)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	if [ $$listed -gt 0 ]; then \
	  if [ $$result = FAIL ]; then result=listed; else result=FAIL; echo "    passes but signoff/pending lists it: remove the row" >> $(TEST_LOG)/$*.log; fi; \
	fi; \
	echo "$$result" > $@; \
	printf '%-24s %-6s %5ss\n' $* $$result $$(( $$(date +%s) - start )); \
	if [ $$result != pass ]; then tail -15 $(TEST_LOG)/$*.log | sed 's/^/    /'; fi

.PHONY: test test-steps $(addprefix test-,$(TEST_STEPS))
test:
	@mkdir -p $(TEST_LOG); rm -f $(TEST_LOG)/*.status
	@$(MAKE) --no-print-directory -j $(TEST_LANES) test-steps
	@missing=0; for step in $(TEST_STEPS); do test -f $(TEST_LOG)/$$step.status || { echo "$$step did not run"; missing=1; }; done; \
	  passed=$$(grep -lx pass $(TEST_LOG)/*.status | wc -l); listed=$$(grep -lx listed $(TEST_LOG)/*.status | wc -l); \
	  failed=$$(grep -lx FAIL $(TEST_LOG)/*.status | wc -l); \
	  echo "$$passed passed, $$listed failed as signoff/pending lists, $$failed failed"; test $$failed -eq 0 -a $$missing -eq 0

test-steps: $(addprefix $(TEST_LOG)/,$(addsuffix .status,$(TEST_STEPS)))

test-tools: tools-check

test-function-partition:
	signoff run signoff/a2a_partition.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_function

test-function-engine:
	signoff run signoff/a2a_engine.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_function

test-latency: latency

test-crossing-skew: crossing-skew

test-partition-flow: partition-final partition-picture

test-engine-flow: engine-final engine-picture

test-early-partition:
	signoff run signoff/a2a_partition.toml --early build/a2a_partition/placed.def -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_early

test-early-engine:
	signoff run signoff/a2a_engine.toml --early build/a2a_engine/placed.def -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_early

# The routed layouts against the sign-off command's placement, macro, grid,
# routing and slack checks; a miss fails unless signoff/pending lists it.
# The constraint checks (sdc, constrained, exceptions) run in the early steps
# on the placed layouts, since on a routed layout they take over an hour.
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,slack
test-layout-partition:
	signoff run signoff/a2a_partition.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_layout

test-layout-engine:
	signoff run signoff/a2a_engine.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_layout

test-floorplan-partition test-floorplan-engine test-floorplan-bad-input: test-floorplan-%: floorplan-check-%

test-equivalence-partition: equivalence-partition

test-equivalence-engine: equivalence-engine

# The project's own checks on the routed layouts
OWN_CHECKS := gatesim-reset-x-rtl gatesim-scan-partition gatesim-scan-engine gatesim-reset-x gatesim-bist gatesim-bad-input \
  flat-timing-slow flat-timing-fast flat-timing-bad-input cell-share cell-share-bad-input \
  clock-tree-partition clock-tree-engine clock-tree-bad-input ir-summary ir-bad-input
$(addprefix test-,$(OWN_CHECKS)): test-%: %
