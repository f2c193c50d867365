# Engine, at-speed scan capture
set sdc_mode capture

create_clock -name core_clk -period 714 [get_ports core_clk]

# Every clock mux takes core_clk and the flops take their functional inputs
set_case_analysis 1 [get_ports scan_mode]
# Capture follows scan_en low by at least one shift period.
set_case_analysis 0 [get_ports scan_en]
# The tester holds cfg_clk and tck low while the muxes ignore them.
set_case_analysis 0 [get_ports {cfg_clk tck}]

source [file dirname [info script]]/engine.sdc
