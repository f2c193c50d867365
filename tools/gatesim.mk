# Simulator and layout tool calls of the gate-level checks (scripts/gatesim)

ifndef GATESIM_TOOLS_MK
GATESIM_TOOLS_MK := 1

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

# One four-state run of a netlist bench, exit status 1 on a failed check
# $(call gate_simulate,FILE_LIST,TOP,LOG,INCLUDE_DIRS,PLUSARGS)
# Path delays and timing checks are off, so the netlist runs in zero delay
# apart from the flop delays of the generated cell models. Files without a
# timescale (netlists, macro models) take 1ns/1ps. One simulation thread and
# one build thread; the run itself then uses about two cores.
gate_simulate = $(SIMULATION_TOOL) sim -nospecify --timescale 1ns/1ps \
  --threads 1 --build-threads 1 --seed 1 \
  $(addprefix +incdir+,$(4)) -f $(1) --top $(2) $(5) > $(3) 2>&1

# Netlist of a placed database, for runs before the routed netlists exist
# $(call placed_netlist,DATABASE,NETLIST)
placed_netlist = mkdir -p $(dir $(2)) && DATABASE=$(1) NETLIST=$(2) \
  $(LAYOUT_TOOL) -no_splash -threads 1 -exit scripts/gatesim/placed_netlist.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

endif
