# a2a_partition from RTL to the placed database

include tools/tools.mk
include flow/common/content.mk

PARTITION_BUILD := build/a2a_partition

# The partition's runs keep to eight threads, at which they repeat exactly
$(PARTITION_BUILD)/%: THREADS := 8
PARTITION_FLOW := flow/a2a_partition
PARTITION_MACROS := fakeram_256x128 fakeram7_256x32
PARTITION_SDC := constraints/a2a_partition/func.sdc
PARTITION_SDC_FILES := $(wildcard constraints/a2a_partition/*.sdc constraints/common/*.sdc)
PARTITION_RTL := rtl/a2a_pkg.sv $(wildcard rtl/cells/*.sv rtl/memory/*.sv rtl/partition/*.sv)
PARTITION_COMMON := flow/common/platform.tcl flow/common/load.tcl $(PARTITION_FLOW)/config.tcl
PARTITION_LATE_STEPS := cts grt route final
PARTITION_LATE_COMMON := flow/common/platform.tcl flow/common/corners.tcl $(PARTITION_FLOW)/closure.tcl \
  tools/hooks/clock_repair.tcl tools/hooks/route_repair.tcl

# Synthesis
$(PARTITION_BUILD)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' rtl/a2a_pkg.sv 'rtl/cells/*.sv' 'rtl/memory/*.sv' 'rtl/partition/*.sv' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PARTITION_BUILD)/synth.sum: $(PARTITION_RTL) $(PARTITION_SDC_FILES) $(PARTITION_BUILD)/rtl.f \
    tools/synth.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PARTITION_BUILD)/synth.v: $(PARTITION_BUILD)/synth.sum
	rm -rf $(PARTITION_BUILD)/synth_stages
	$(call synthesize,a2a_partition,$(PARTITION_BUILD)/rtl.f,$(PARTITION_SDC),$(PARTITION_BUILD),$(PARTITION_MACROS),-stages $(PARTITION_BUILD)/synth_stages)
	@grep -h "^cells\|^registers\|^area" $(PARTITION_BUILD)/synth_results.txt

# Layout steps, each reading the database of the one before
PARTITION_STEPS := floorplan:synth pins:2_1_floorplan macros:2_2_pins power:2_3_macros \
  scan_swap:2_4_power place_global:2_5_scan scan_stitch:3_1_global place:3_2_stitched \
  cts:3_3_place grt:4_1_cts route:5_1_grt final:5_2_route
PARTITION_OUTPUT_floorplan := 2_1_floorplan
PARTITION_OUTPUT_pins := 2_2_pins
PARTITION_OUTPUT_macros := 2_3_macros
PARTITION_OUTPUT_power := 2_4_power
PARTITION_OUTPUT_scan_swap := 2_5_scan
PARTITION_OUTPUT_place_global := 3_1_global
PARTITION_OUTPUT_scan_stitch := 3_2_stitched
PARTITION_OUTPUT_place := 3_3_place
PARTITION_OUTPUT_cts := 4_1_cts
PARTITION_OUTPUT_grt := 5_1_grt
PARTITION_OUTPUT_route := 5_2_route
PARTITION_OUTPUT_final := 6_final

partition_input = $(if $(filter synth,$(1)),$(PARTITION_BUILD)/synth.v,$(PARTITION_BUILD)/$(1).odb)

define partition_step
$(PARTITION_BUILD)/$(PARTITION_OUTPUT_$(1)).sum: $(call partition_input,$(2)) \
    $(PARTITION_FLOW)/$(1).tcl $(if $(filter $(1),$(PARTITION_LATE_STEPS)),$(PARTITION_LATE_COMMON),$(PARTITION_COMMON)) \
    $(PARTITION_SDC_FILES) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(PARTITION_BUILD)/$(PARTITION_OUTPUT_$(1)).odb: $(PARTITION_BUILD)/$(PARTITION_OUTPUT_$(1)).sum
	@echo "a2a_partition: $(1)"
	BUILD_DIR=$(abspath $(PARTITION_BUILD)) SDC=$(abspath $(PARTITION_SDC)) \
	  NETLIST=$(abspath $(PARTITION_BUILD)/synth.v) \
	  $$(call layout_step,$(PARTITION_FLOW)/$(1).tcl,$(PARTITION_BUILD)/$(PARTITION_OUTPUT_$(1)).log)
endef
$(foreach step,$(PARTITION_STEPS),$(eval $(call partition_step,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))))))

$(PARTITION_BUILD)/placed.def $(PARTITION_BUILD)/scan_chains.txt: $(PARTITION_BUILD)/3_3_place.odb
	@test -f $@

# GDS: the routed DEF with the cells' layouts merged in. The SRAM macros of
# the kit have no layout.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT := $(ASAP7_DIR)/KLayout/asap7.lyt
stream_gds = klayout -zz -r flow/common/stream_gds.py -rd design=$(abspath $(1)) -rd lyt=$(KIT_LYT) \
  -rd lefs="$(2)" -rd gds="$(3)" -rd out=$(abspath $(4)) -rd allow_empty='fakeram.*' > $(4).log 2>&1 \
  || { tail -20 $(4).log; exit 1; }

$(PARTITION_BUILD)/final.def: $(PARTITION_BUILD)/6_final.odb
	@test -f $@

$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.def flow/common/stream_gds.py
	$(call stream_gds,$<,$(KIT_LEFS) $(foreach macro,$(PARTITION_MACROS),$(ASAP7_DIR)/lef/$(macro).lef),$(KIT_GDS),$@)

# Picture of the placed partition
$(PARTITION_BUILD)/%.png: $(PARTITION_BUILD)/%.def $(PARTITION_FLOW)/picture.tcl
	BUILD_DIR=$(abspath $(PARTITION_BUILD)) PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit $(PARTITION_FLOW)/picture.tcl \
	  > $(PARTITION_BUILD)/picture_$*.log 2>&1 || { tail -20 $(PARTITION_BUILD)/picture_$*.log; exit 1; }

.PHONY: partition-synth partition-floorplan partition-place partition-picture partition-clean partition-final
partition-synth: $(PARTITION_BUILD)/synth.v
partition-floorplan: $(PARTITION_BUILD)/2_5_scan.odb
partition-place: $(PARTITION_BUILD)/placed.def
	@sed -n '/^Design area/p;/^wns/p;/^tns/p' $(PARTITION_BUILD)/placed_timing.rpt
partition-picture: $(PARTITION_BUILD)/placed.png $(PARTITION_BUILD)/final.png
partition-final: $(PARTITION_BUILD)/final.gds
	@cat $(PARTITION_BUILD)/final_summary.rpt
partition-clean:
	rm -rf $(PARTITION_BUILD)/*
