# Engine, scan shift
set sdc_mode shift

create_clock -name core_clk -period 5000 [get_ports core_clk]

# Every clock mux takes core_clk, so all flops shift on the core tree. scan_en
# is left free so that its tree is timed.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds cfg_clk and tck low while the muxes ignore them.
set_case_analysis 0 [get_ports {cfg_clk tck}]

source [file dirname [info script]]/engine.sdc
