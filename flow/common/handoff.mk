# Hand-off views of each routed level: Liberty per corner (one run each) from
# the level's view constraints, the abstract LEF, and the SDC of every mode
# with its port budgets resolved

include tools/tools.mk

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES_a2a_partition := func shift capture bist
HANDOFF_MODES_a2a_engine := func shift capture bist tap
HANDOFF_BLOCK_LEFS_a2a_partition := $(foreach macro,fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
HANDOFF_BLOCK_LIBS_a2a_partition = $(foreach macro,fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
HANDOFF_BLOCK_LEFS_a2a_engine := $(HANDOFF_BLOCK_LEFS_a2a_partition) build/a2a_engine/views/a2a_partition.lef
HANDOFF_BLOCK_LIBS_a2a_engine = $(HANDOFF_BLOCK_LIBS_a2a_partition) build/a2a_engine/views/a2a_partition_$(1).lib

# $(call handoff_run,LEVEL,KIND,CORNER,MODE,LOG)
handoff_run = HANDOFF_DIR=$(abspath build/$(1)/handoff) HANDOFF_KIND=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_MODE=$(4) LEVEL_DEF=$(abspath build/$(1)/final.def) \
  LEVEL_SPEF=$(abspath build/$(1)/final_$(3).spef) LEVEL_SDC=$(abspath constraints/$(1)/$(4).sdc) \
  BLOCK_LEFS="$(abspath $(HANDOFF_BLOCK_LEFS_$(1)))" BLOCK_LIBS="$(abspath $(call HANDOFF_BLOCK_LIBS_$(1),$(3)))" \
  $(call layout_step,flow/common/handoff.tcl,$(5))

define handoff_level
build/$(1)/handoff/$(1)_%.lib: build/$(1)/final.def flow/common/handoff.tcl constraints/$(1)/view.sdc
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1),views,$$*,view,$$(@D)/views_$$*.log)

build/$(1)/handoff/$(1).lef: build/$(1)/handoff/$(1)_slow.lib
	@test -f $$@

build/$(1)/handoff/$(1)_%.sdc: build/$(1)/final.def flow/common/handoff.tcl constraints/$(1)/%.sdc
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1),sdc,slow,$$*,$$(@D)/sdc_$$*.log)

.PHONY: handoff-$(1)
handoff-$(1): $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/handoff/$(1)_$(corner).lib) \
    build/$(1)/handoff/$(1).lef $(foreach mode,$(HANDOFF_MODES_$(1)),build/$(1)/handoff/$(1)_$(mode).sdc)
	@ls build/$(1)/handoff
endef
$(foreach level,a2a_partition a2a_engine,$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: handoff-a2a_partition handoff-a2a_engine
