# Murphi models of the collective protocol

MODEL_DIR := model/protocol
MODEL_BUILD := build/model
MODELS := collective_messages partition_pipeline

RUMUR ?= rumur
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= gcc
# Never -march=native here: gcc 12 miscompiles the verifiers with it on some hosts.
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-variants
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that times out or reports an error fails, and its log is kept as .failed.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.failed 2>&1 && grep -q "No error found" $@.failed
	mv $@.failed $@
	grep -A 3 "State Space Explored" $@

# Each variant breaks one rule of the design and must give a counterexample.
MODEL_VARIANTS := \
  collective_messages:PARTITION_RELEASE_FIRST:true \
  collective_messages:CREDITS_BEFORE_PARTNER:true \
  collective_messages:ALLOCATE_PER_MISS:true \
  partition_pipeline:DRAIN_RESERVE:false \
  partition_pipeline:COMPLETE_AT_CAPTURE:false \
  partition_pipeline:SINGLE_ALLOCATION:false \
  partition_pipeline:BANK_NEEDS_FREE_COLUMN:false

model-variants:
	mkdir -p $(MODEL_BUILD)/variants
	set -e; for variant in $(MODEL_VARIANTS); do \
	  model=$${variant%%:*}; setting=$${variant#*:}; name=$${setting%%:*}; value=$${setting#*:}; \
	  base=$(MODEL_BUILD)/variants/$$model-$$name; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_DIR)/$$model.m > $$base.m; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread; \
	  if timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log 2>&1; then \
	    echo "$$model $$name=$$value: no counterexample"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $$base.log || { echo "$$model $$name=$$value: run failed"; exit 1; }; \
	  echo "$$model $$name=$$value: $$(grep -m 1 -E 'failed|error:|deadlock' $$base.log)"; \
	done
