# a2a_engine from RTL to the placed database

include tools/tools.mk
include flow/common/content.mk

ENGINE_BUILD := build/a2a_engine
ENGINE_FLOW := flow/a2a_engine
ENGINE_SDC := constraints/a2a_engine/func.sdc
ENGINE_SDC_FILES := $(wildcard constraints/a2a_engine/*.sdc constraints/common/*.sdc)
ENGINE_RTL := rtl/a2a_pkg.sv $(wildcard rtl/cells/*.sv rtl/engine/*.sv) rtl/partition/a2a_partition.sv
ENGINE_COMMON := flow/common/platform.tcl $(ENGINE_FLOW)/config.tcl $(ENGINE_FLOW)/open.tcl $(ENGINE_FLOW)/stack.tcl

# The top's runs keep to six threads, at which they repeat exactly
$(ENGINE_BUILD)/%: THREADS := 6

# Partition views, one corner a run
# The top is synthesized and placed on the views of the placed partition,
# whose pins are final, so that it can start before the partition is
# routed. Its clock tree, routing and sign-off use the routed partition's.
PLACED_VIEWS := $(ENGINE_BUILD)/views_placed
ENGINE_VIEWS := $(ENGINE_BUILD)/views
PARTITION_PLACED_DEF ?= build/a2a_partition/placed.def
PARTITION_DEF ?= build/a2a_partition/final.def
PARTITION_SPEF_DIR ?= build/a2a_partition
PARTITION_LEF ?= $(PLACED_VIEWS)/a2a_partition.lef
PARTITION_LIB ?= $(PLACED_VIEWS)/a2a_partition_slow.lib
PARTITION_VIEW_SDC := constraints/a2a_partition/view.sdc
PARTITION_VIEW_INPUTS := $(ENGINE_FLOW)/partition_views.tcl $(wildcard constraints/a2a_partition/*.sdc constraints/common/*.sdc)

$(PLACED_VIEWS)/a2a_partition_%.lib: $(PARTITION_PLACED_DEF) $(PARTITION_VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(abspath $(@D)) PARTITION_DEF=$(abspath $(PARTITION_PLACED_DEF)) \
	  PARTITION_SDC=$(abspath $(PARTITION_VIEW_SDC)) \
	  $(call layout_step,$(ENGINE_FLOW)/partition_views.tcl,$(@D)/views_$*.log)

$(ENGINE_VIEWS)/a2a_partition_%.lib: $(PARTITION_DEF) $(PARTITION_VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(abspath $(@D)) PARTITION_DEF=$(abspath $(PARTITION_DEF)) \
	  PARTITION_SPEF=$(abspath $(PARTITION_SPEF_DIR))/final_$*.spef \
	  PARTITION_SDC=$(abspath $(PARTITION_VIEW_SDC)) \
	  $(call layout_step,$(ENGINE_FLOW)/partition_views.tcl,$(@D)/views_$*.log)

$(PLACED_VIEWS)/a2a_partition.lef: $(PLACED_VIEWS)/a2a_partition_slow.lib
	@test -f $@

$(ENGINE_VIEWS)/a2a_partition.lef: $(ENGINE_VIEWS)/a2a_partition_slow.lib
	@test -f $@

# Synthesis with the partition as a hardened block
$(ENGINE_BUILD)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' rtl/a2a_pkg.sv 'rtl/cells/*.sv' 'rtl/engine/*.sv' rtl/partition/a2a_partition.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/synth.sum: $(ENGINE_RTL) $(ENGINE_SDC_FILES) $(ENGINE_BUILD)/rtl.f $(PARTITION_LIB) \
    tools/synth.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/synth.sum
	rm -rf $(ENGINE_BUILD)/synth_stages
	$(call synthesize,a2a_engine,$(ENGINE_BUILD)/rtl.f,$(ENGINE_SDC),$(ENGINE_BUILD),$(PARTITION_LIB),-blackbox a2a_partition -stages $(ENGINE_BUILD)/synth_stages)
	@grep -h "^cells\|^registers\|^area" $(ENGINE_BUILD)/synth_results.txt

# Layout steps, each reading the database of the one before
ENGINE_STEPS := floorplan:synth:2_floorplan pins:2_floorplan:3_pins partitions:3_pins:4_partitions \
  grid:4_partitions:5_grid scan_swap:5_grid:6_scan_swap scan_place:6_scan_swap:7_scan_stitch \
  place:7_scan_stitch:8_placed
ENGINE_EXTRA_scan_place := $(ENGINE_FLOW)/scan_stitch.tcl $(ENGINE_FLOW)/spine_taps.tcl
ENGINE_EXTRA_place := tools/hooks/spine_layers.tcl

engine_input = $(if $(filter synth,$(1)),$(ENGINE_BUILD)/synth.v,$(ENGINE_BUILD)/$(1).odb)

define engine_step
$(ENGINE_BUILD)/$(3).sum: $(call engine_input,$(2)) $(ENGINE_FLOW)/$(1).tcl $(ENGINE_EXTRA_$(1)) \
    $(ENGINE_COMMON) $(ENGINE_SDC_FILES) $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(ENGINE_BUILD)/$(3).odb: $(ENGINE_BUILD)/$(3).sum
	@echo "a2a_engine: $(1)"
	ENGINE_BUILD=$(abspath $(ENGINE_BUILD)) ENGINE_SDC=$(abspath $(ENGINE_SDC)) \
	  ENGINE_NETLIST=$(abspath $(ENGINE_BUILD)/synth.v) \
	  PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
	  $$(call layout_step,$(ENGINE_FLOW)/$(1).tcl,$(ENGINE_BUILD)/$(3).log)
endef
$(foreach step,$(ENGINE_STEPS),$(eval $(call engine_step,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))),$(word 3,$(subst :, ,$(step))))))

# Clock tree, routing and the final views, with both corners of the partition's views
ENGINE_LATE_STEPS := cts:8_placed:9_cts grt:9_cts:10_grt route:10_grt:11_route eco:11_route:11_eco \
  final:11_eco:12_final
ENGINE_LATE_COMMON := flow/common/platform.tcl $(ENGINE_FLOW)/config.tcl $(ENGINE_FLOW)/late.tcl \
  tools/hooks/clock_repair.tcl tools/hooks/route_repair.tcl
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/a2a_partition.lef $(ENGINE_VIEWS)/a2a_partition_slow.lib \
  $(ENGINE_VIEWS)/a2a_partition_fast.lib

define engine_late_step
$(ENGINE_BUILD)/$(3).sum: $(ENGINE_BUILD)/$(2).odb $(ENGINE_FLOW)/$(1).tcl $(ENGINE_LATE_COMMON) \
    $(ENGINE_SDC_FILES) $(ENGINE_VIEW_FILES) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(ENGINE_BUILD)/$(3).odb: $(ENGINE_BUILD)/$(3).sum
	@echo "a2a_engine: $(1)"
	ENGINE_BUILD=$(abspath $(ENGINE_BUILD)) ENGINE_SDC=$(abspath $(ENGINE_SDC)) \
	  PARTITION_VIEWS=$(abspath $(ENGINE_VIEWS)) \
	  $$(call layout_step,$(ENGINE_FLOW)/$(1).tcl,$(ENGINE_BUILD)/$(3).log)
endef
$(foreach step,$(ENGINE_LATE_STEPS),$(eval $(call engine_late_step,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))),$(word 3,$(subst :, ,$(step))))))

$(ENGINE_BUILD)/final.def: $(ENGINE_BUILD)/12_final.odb
	@test -f $@

# GDS with the partitions' own GDS merged in
$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/final.def build/a2a_partition/final.gds flow/common/stream_gds.py
	$(call stream_gds,$<,$(KIT_LEFS) $(ENGINE_VIEWS)/a2a_partition.lef,$(KIT_GDS) build/a2a_partition/final.gds,$@)

$(ENGINE_BUILD)/placed.def $(ENGINE_BUILD)/scan_chains.txt: $(ENGINE_BUILD)/8_placed.odb
	@test -f $@

# Congestion of the placed top, from a global route
$(ENGINE_BUILD)/reports/congestion.rpt: $(ENGINE_BUILD)/8_placed.odb $(ENGINE_FLOW)/congestion.tcl
	ENGINE_BUILD=$(abspath $(ENGINE_BUILD)) ENGINE_SDC=$(abspath $(ENGINE_SDC)) \
	  PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
	  $(call layout_step,$(ENGINE_FLOW)/congestion.tcl,$(ENGINE_BUILD)/congestion.log)

# Picture of the placed top
$(ENGINE_BUILD)/placed.png: $(ENGINE_BUILD)/placed.def $(ENGINE_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $(ENGINE_BUILD)/placed.def) PICTURE_PNG=$(abspath $@) \
	  PARTITION_LEF=$(abspath $(PARTITION_LEF)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ENGINE_FLOW)/picture.tcl > $(ENGINE_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/picture.log; exit 1; }

.PHONY: engine engine-views engine-synth engine-floorplan engine-place engine-congestion engine-picture engine-clean engine-final
engine: engine-final engine-picture
engine-views: $(ENGINE_VIEWS)/a2a_partition_slow.lib $(ENGINE_VIEWS)/a2a_partition_fast.lib \
    $(ENGINE_VIEWS)/a2a_partition_typical.lib
engine-placed-views: $(PLACED_VIEWS)/a2a_partition_slow.lib
engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/6_scan_swap.odb
engine-place: $(ENGINE_BUILD)/placed.def
	@cat $(ENGINE_BUILD)/reports/placed_summary.rpt
engine-congestion: $(ENGINE_BUILD)/reports/congestion.rpt
engine-picture: $(ENGINE_BUILD)/placed.png
# Sign-off times the top at the typical corner too, so its partition view is
# part of the final layout's files.
engine-final: $(ENGINE_BUILD)/final.gds $(ENGINE_VIEWS)/a2a_partition_typical.lib
	@cat $(ENGINE_BUILD)/final_summary.rpt
engine-clean:
	rm -rf $(ENGINE_BUILD)/*
