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
-include scripts/gatesim/gatesim.mk
-include scripts/static_checks.mk
-include scripts/ir/ir.mk

.PHONY: help
help:
	@echo "make test        the CI checks (sign-off function checks, flow to placement, early sign-off, equivalence, floorplan check)"
	@echo "make model       the two protocol models (outside CI)"
	@echo "make partition   the partition through placement"
	@echo "make engine      the top through placement"

.PHONY: partition
partition: partition-place partition-picture

# CI: each step logs to build/test/, every step runs, and the target fails
# if any step failed
TEST_LOG := $(BUILD)/test
SIGNOFF_JOBS ?= 8
TEST_STEPS := tools function-partition function-engine latency partition-flow engine-flow \
  early-partition early-engine floorplan-partition floorplan-engine floorplan-bad-input \
  equivalence-partition equivalence-engine

.PHONY: test $(addprefix test-,$(TEST_STEPS))
test:
	@mkdir -p $(TEST_LOG); rm -f $(TEST_LOG)/*.status
	@for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory test-$$step > $(TEST_LOG)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result" > $(TEST_LOG)/$$step.status; \
	  printf '%-24s %-5s %5ss\n' $$step $$result $$(( $$(date +%s) - start )); \
	  if [ $$result = FAIL ]; then tail -15 $(TEST_LOG)/$$step.log | sed 's/^/    /'; fi; \
	done
	@passed=$$(grep -l pass $(TEST_LOG)/*.status | wc -l); failed=$$(grep -l FAIL $(TEST_LOG)/*.status | wc -l); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

test-tools: tools-check

test-function-partition:
	signoff run signoff/a2a_partition.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_function

test-function-engine:
	signoff run signoff/a2a_engine.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_function

test-latency: latency

test-partition-flow: partition-place partition-picture

test-engine-flow: engine-views engine-place engine-picture

test-early-partition:
	signoff run signoff/a2a_partition.toml --early build/a2a_partition/placed.def -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_partition_early

test-early-engine:
	signoff run signoff/a2a_engine.toml --early build/a2a_engine/placed.def -j $(SIGNOFF_JOBS) --out $(TEST_LOG)/signoff_engine_early

test-floorplan-partition test-floorplan-engine test-floorplan-bad-input: test-floorplan-%: floorplan-check-%

test-equivalence-partition: equivalence-partition

test-equivalence-engine: equivalence-engine
