# Murphi models of the collective protocol

MODEL_DIR := model/protocol
MODEL_BUILD := build/model
MODEL_RUN := MODEL_THREADS=2 MODEL_TIME_LIMIT=300 $(MODEL_DIR)/run_model.sh

.PHONY: model model-variants

# The message model runs twice because resets and bad beats together take
# too long. Each run must finish within the time limit.
model:
	$(MODEL_RUN) $(MODEL_DIR)/collective_messages.m $(MODEL_BUILD) messages_reset expect=pass
	$(MODEL_RUN) $(MODEL_DIR)/collective_messages.m $(MODEL_BUILD) messages_bad_beat expect=pass RESETS=0 BAD_BEATS=1
	$(MODEL_RUN) $(MODEL_DIR)/partition_pipeline.m $(MODEL_BUILD) pipeline expect=pass

# Each variant breaks one rule of the design and must still give its counterexample.
model-variants:
	$(MODEL_RUN) $(MODEL_DIR)/collective_messages.m $(MODEL_BUILD)/variants partition_release_first expect=error PARTITION_RELEASE_FIRST=true
	$(MODEL_RUN) $(MODEL_DIR)/collective_messages.m $(MODEL_BUILD)/variants credits_before_partner expect=error CREDITS_BEFORE_PARTNER=true
	$(MODEL_RUN) $(MODEL_DIR)/collective_messages.m $(MODEL_BUILD)/variants messages_allocate_per_miss expect=error ALLOCATE_PER_MISS=true
	$(MODEL_RUN) $(MODEL_DIR)/collective_messages.m $(MODEL_BUILD)/variants messages_ids_equal_slots expect=error IDS=2
	$(MODEL_RUN) $(MODEL_DIR)/partition_pipeline.m $(MODEL_BUILD)/variants no_drain_reserve expect=error DRAIN_RESERVE=false
	$(MODEL_RUN) $(MODEL_DIR)/partition_pipeline.m $(MODEL_BUILD)/variants pipeline_allocate_per_miss expect=error SINGLE_ALLOCATION=false
