# Equivalence of each level's final netlist against its RTL

include tools/tools.mk

EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_S := 540
EQUIVALENCE_SCRIPT := $(TOOLS_DIR)/equivalence/prove.sh
PARTITION_EQUIVALENCE_DB ?= 6_final.odb
ENGINE_EQUIVALENCE_DB ?= 12_final.odb

# These targets read what the layout flow left in build/ and never start
# the flow, so run the routed flow first.
.PHONY: equivalence equivalence-partition equivalence-engine
equivalence: equivalence-partition equivalence-engine

# One proof at a time keeps to four threads under make -j.
.NOTPARALLEL: equivalence

equivalence-partition:
	@TOP=a2a_partition LEVEL_BUILD=build/a2a_partition DATABASE=$(PARTITION_EQUIVALENCE_DB) \
	  MACROS="fakeram_256x128 fakeram7_256x32" BLACKBOXES="fakeram_256x128 fakeram7_256x32" \
	  WORK=build/equivalence/a2a_partition \
	  THREADS=$(EQUIVALENCE_THREADS) WALL_S=$(EQUIVALENCE_WALL_S) $(EQUIVALENCE_SCRIPT)

equivalence-engine:
	@TOP=a2a_engine LEVEL_BUILD=build/a2a_engine DATABASE=$(ENGINE_EQUIVALENCE_DB) \
	  MACROS=build/a2a_engine/views/a2a_partition_slow.lib BLACKBOXES=a2a_partition \
	  WORK=build/equivalence/a2a_engine \
	  THREADS=$(EQUIVALENCE_THREADS) WALL_S=$(EQUIVALENCE_WALL_S) $(EQUIVALENCE_SCRIPT)
