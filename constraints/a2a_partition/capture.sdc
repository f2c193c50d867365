# Partition, at-speed scan capture
set sdc_mode capture

create_clock -name core_clk -period 714 [get_ports core_clk]

# Macro enables held off
set_case_analysis 1 [get_ports scan_mode]
# Capture follows scan_en low by at least one shift period.
set_case_analysis 0 [get_ports scan_en]

source [file dirname [info script]]/partition.sdc
