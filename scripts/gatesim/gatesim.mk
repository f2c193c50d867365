# Gate-level checks of the final netlists: scan shift, reset and BIST from the TAP

include tools/gatesim.mk

GATESIM_BUILD := build/gatesim
GATESIM_DIR := scripts/gatesim
GATESIM_PARTITION_NETLIST ?= build/a2a_partition/final.v
GATESIM_ENGINE_NETLIST ?= build/a2a_engine/final.v
GATESIM_PARTITION_CHAINS ?= build/a2a_partition/scan_chains.txt
GATESIM_ENGINE_CHAINS ?= build/a2a_engine/scan_chains.txt
GATESIM_SEED ?= 1

# Flops get 10 ps from clock to output, so that zero-delay clock trees cannot race
GATESIM_CELLS := $(GATESIM_BUILD)/cells/asap7_cells.v
GATESIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_MACROS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v

$(GATESIM_CELLS): $(GATESIM_DIR)/cell_models.tcl
	@mkdir -p $(@D)
	tclsh $< $(GATESIM_KIT_MODELS) $@ 0.01

# Every run gets its own folder with its file list, generated tables and log
# $(call gatesim_files,DIR,SOURCES)
gatesim_files = mkdir -p $(1) && printf '%s\n' $(GATESIM_CELLS) $(GATESIM_MACROS) $(2) > $(1)/files.f

# The engine benches wrap each partition netlist in partition_shell.sv, under
# the module name a2a_partition_netlist
# $(call partition_copy,NETLIST,COPY)
partition_copy = mkdir -p $(dir $(2)) && sed 's/^module a2a_partition\b/module a2a_partition_netlist/' $(1) > $(2) \
  && grep -q '^module a2a_partition_netlist' $(2) || { echo "no module a2a_partition in $(1)"; exit 1; }

# Scan shift
# $(call partition_scan_setup,DIR,PARTITION_NETLIST)
partition_scan_setup = $(call gatesim_files,$(1),$(2) $(GATESIM_DIR)/partition_scan_tb.sv) \
  && tclsh $(GATESIM_DIR)/scan_tables.tcl $(1)/scan_tables.svh $(2) $(GATESIM_PARTITION_CHAINS)

# $(call engine_scan_setup,DIR,PARTITION_NETLIST,ENGINE_NETLIST)
engine_scan_setup = $(call partition_copy,$(2),$(1)/a2a_partition_netlist.v) \
  && $(call gatesim_files,$(1),$(1)/a2a_partition_netlist.v $(GATESIM_DIR)/partition_shell.sv $(3) $(GATESIM_DIR)/engine_scan_tb.sv) \
  && tclsh $(GATESIM_DIR)/scan_tables.tcl $(1)/scan_tables.svh $(3) $(GATESIM_ENGINE_CHAINS) $(2) $(GATESIM_PARTITION_CHAINS)

# Engine runs without generated tables
# $(call engine_setup,DIR,PARTITION_NETLIST,BENCH)
engine_setup = $(call partition_copy,$(2),$(1)/a2a_partition_netlist.v) \
  && $(call gatesim_files,$(1),$(1)/a2a_partition_netlist.v $(GATESIM_DIR)/partition_shell.sv $(GATESIM_ENGINE_NETLIST) $(3))

# $(call gatesim_run,DIR,TOP,PLUSARGS)
gatesim_run = $(call gate_simulate,$(1)/files.f,$(2),$(1)/simulation.log,$(1) $(GATESIM_DIR),+seed=$(GATESIM_SEED) $(3))

# A good input must pass: the bench's report, then its pass line
# $(call expect_pass,DIR,TOP,PLUSARGS,PASS_LINE)
expect_pass = start=$$(date +%s); \
  if $(call gatesim_run,$(1),$(2),$(3)); then status=0; else status=1; fi; \
  grep -v 'warning' $(1)/simulation.log | tail -80; \
  echo "$(2): $$(( $$(date +%s) - start )) s, log in $(1)/simulation.log"; \
  test $$status -eq 0 && grep -q '^$(4)' $(1)/simulation.log

# A bad input must fail, and for the reason given as an extended regular expression
# $(call expect_failure,DIR,TOP,PLUSARGS,REASON)
expect_failure = if $(call gatesim_run,$(1),$(2),$(3)); then \
    echo "$(2) passed a bad input (log in $(1)/simulation.log)"; exit 1; \
  fi; \
  grep -Eq '$(4)' $(1)/simulation.log || { grep -v 'warning' $(1)/simulation.log | tail -40; \
    echo "$(2) failed on the bad input, but not for the expected reason"; exit 1; }; \
  grep -E '$(4)' $(1)/simulation.log | head -3; \
  echo "$(2) failed on the bad input, as it must"

.PHONY: gatesim gatesim-scan-partition gatesim-scan-engine gatesim-reset-x gatesim-reset-x-rtl gatesim-bist gatesim-bad-input
gatesim: gatesim-scan-partition gatesim-scan-engine gatesim-reset-x-rtl gatesim-reset-x gatesim-bist gatesim-bad-input

# One run at a time: an engine run takes two cores and 2 GB
.NOTPARALLEL: gatesim gatesim-bad-input

gatesim-scan-partition: $(GATESIM_CELLS)
	@$(call partition_scan_setup,$(GATESIM_BUILD)/scan_partition,$(GATESIM_PARTITION_NETLIST))
	@$(call expect_pass,$(GATESIM_BUILD)/scan_partition,partition_scan_tb,,SCAN PASS)

gatesim-scan-engine: $(GATESIM_CELLS)
	@$(call engine_scan_setup,$(GATESIM_BUILD)/scan_engine,$(GATESIM_PARTITION_NETLIST),$(GATESIM_ENGINE_NETLIST))
	@$(call expect_pass,$(GATESIM_BUILD)/scan_engine,engine_scan_tb,,SCAN PASS)

gatesim-reset-x: $(GATESIM_CELLS)
	@$(call engine_setup,$(GATESIM_BUILD)/reset_x,$(GATESIM_PARTITION_NETLIST),$(GATESIM_DIR)/engine_reset_tb.sv)
	@$(call expect_pass,$(GATESIM_BUILD)/reset_x,engine_reset_tb,,RESET X PASS)

# The reset bench on the RTL, in four states like the netlists
# The packages go first. The cell models are needed for the clock gate wrapper.
GATESIM_RTL := rtl/a2a_pkg.sv rtl/partition/a2a_ecc_pkg.sv $(wildcard rtl/cells/*.sv rtl/memory/*.sv) \
  $(filter-out rtl/partition/a2a_ecc_pkg.sv,$(wildcard rtl/partition/*.sv)) $(wildcard rtl/engine/*.sv)

gatesim-reset-x-rtl: $(GATESIM_CELLS)
	@$(call gatesim_files,$(GATESIM_BUILD)/reset_x_rtl,$(GATESIM_RTL) $(GATESIM_DIR)/engine_reset_tb.sv)
	@$(call expect_pass,$(GATESIM_BUILD)/reset_x_rtl,engine_reset_tb,,RESET X PASS)

gatesim-bist: $(GATESIM_CELLS)
	@$(call engine_setup,$(GATESIM_BUILD)/bist,$(GATESIM_PARTITION_NETLIST),$(GATESIM_DIR)/engine_bist_tb.sv)
	@$(call expect_pass,$(GATESIM_BUILD)/bist,engine_bist_tb,,BIST PASS)

# Bad inputs, one fault each
GATESIM_BAD := $(GATESIM_BUILD)/bad
comma := ,
GATESIM_STUCK_MACRO ?= u_partition5.u_netlist.gen_bank[2].u_bank.u_check.u_macro
GATESIM_STUCK_REPORT ?= partition 5 macro 8 \(bank 2 check\) failed
BAD_CASES := scan-cut scan-swap scan-engine-cut reset-cut bist-stuck

.PHONY: $(addprefix gatesim-bad-,$(BAD_CASES))
gatesim-bad-input: $(addprefix gatesim-bad-,$(BAD_CASES))

# Partition chain 2 with the scan input of its flop 1000 left open
gatesim-bad-scan-cut: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_BAD)/scan_cut
	@tclsh $(GATESIM_DIR)/bad_netlist.tcl scan-cut $(GATESIM_PARTITION_NETLIST) $(GATESIM_PARTITION_CHAINS) 2 1000 $(GATESIM_BAD)/scan_cut/a2a_partition.v
	@$(call partition_scan_setup,$(GATESIM_BAD)/scan_cut,$(GATESIM_BAD)/scan_cut/a2a_partition.v) > /dev/null
	@$(call expect_failure,$(GATESIM_BAD)/scan_cut,partition_scan_tb,,^chain 2 .*FAIL)

# Partition chain 4 with its flops 1000 and 1001 exchanged, same length
gatesim-bad-scan-swap: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_BAD)/scan_swap
	@tclsh $(GATESIM_DIR)/bad_netlist.tcl scan-swap $(GATESIM_PARTITION_NETLIST) $(GATESIM_PARTITION_CHAINS) 4 1000 $(GATESIM_BAD)/scan_swap/a2a_partition.v
	@$(call partition_scan_setup,$(GATESIM_BAD)/scan_swap,$(GATESIM_BAD)/scan_swap/a2a_partition.v) > /dev/null
	@$(call expect_failure,$(GATESIM_BAD)/scan_swap,partition_scan_tb,,^chain 4 .*FAIL: [0-9]+ flop values wrong$(comma) first at flop 1000 )

# Top chain 3 with the scan input of its flop 1500 left open
gatesim-bad-scan-engine-cut: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_BAD)/scan_engine_cut
	@tclsh $(GATESIM_DIR)/bad_netlist.tcl scan-cut $(GATESIM_ENGINE_NETLIST) $(GATESIM_ENGINE_CHAINS) 3 1500 $(GATESIM_BAD)/scan_engine_cut/a2a_engine.v
	@$(call engine_scan_setup,$(GATESIM_BAD)/scan_engine_cut,$(GATESIM_PARTITION_NETLIST),$(GATESIM_BAD)/scan_engine_cut/a2a_engine.v) > /dev/null
	@$(call expect_failure,$(GATESIM_BAD)/scan_engine_cut,engine_scan_tb,,^top chain 3 .*FAIL)

# The partition's egress_valid flop without its reset
gatesim-bad-reset-cut: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_BAD)/reset_cut
	@tclsh $(GATESIM_DIR)/bad_netlist.tcl reset-cut $(GATESIM_PARTITION_NETLIST) rst_n egress_valid $(GATESIM_BAD)/reset_cut/a2a_partition.v
	@$(call engine_setup,$(GATESIM_BAD)/reset_cut,$(GATESIM_BAD)/reset_cut/a2a_partition.v,$(GATESIM_DIR)/engine_reset_tb.sv)
	@$(call expect_failure,$(GATESIM_BAD)/reset_cut,engine_reset_tb,,^egress0_valid .*FAIL)

# One macro with a stuck bit, which BIST must name and no other
gatesim-bad-bist-stuck: $(GATESIM_CELLS)
	@$(call engine_setup,$(GATESIM_BAD)/bist_stuck,$(GATESIM_PARTITION_NETLIST),$(GATESIM_DIR)/engine_bist_tb.sv)
	@$(call expect_failure,$(GATESIM_BAD)/bist_stuck,engine_bist_tb,'+sram_stuck=$(GATESIM_STUCK_MACRO)',$(GATESIM_STUCK_REPORT))
	@grep -q 'BIST FAIL: 1 macros failed' $(GATESIM_BAD)/bist_stuck/simulation.log || { echo "BIST flagged more than the stuck macro"; exit 1; }

# Netlists of the placed databases with their chains files, for runs before
# the routed netlists exist. A netlist must be checked against the chains
# file of the same layout run, so both are taken together:
#   make gatesim $(GATESIM_PLACED)
GATESIM_PLACED := GATESIM_PARTITION_NETLIST=$(GATESIM_BUILD)/placed/a2a_partition.v \
  GATESIM_ENGINE_NETLIST=$(GATESIM_BUILD)/placed/a2a_engine.v \
  GATESIM_PARTITION_CHAINS=$(GATESIM_BUILD)/placed/a2a_partition_scan_chains.txt \
  GATESIM_ENGINE_CHAINS=$(GATESIM_BUILD)/placed/a2a_engine_scan_chains.txt

.PHONY: gatesim-placed-netlists
gatesim-placed-netlists:
	@mkdir -p $(GATESIM_BUILD)/placed
	@cp build/a2a_partition/scan_chains.txt $(GATESIM_BUILD)/placed/a2a_partition_scan_chains.txt
	@$(call placed_netlist,build/a2a_partition/3_3_place.odb,$(GATESIM_BUILD)/placed/a2a_partition.v)
	@cp build/a2a_engine/scan_chains.txt $(GATESIM_BUILD)/placed/a2a_engine_scan_chains.txt
	@$(call placed_netlist,build/a2a_engine/8_placed.odb,$(GATESIM_BUILD)/placed/a2a_engine.v)
	@echo "make gatesim $(GATESIM_PLACED)"
