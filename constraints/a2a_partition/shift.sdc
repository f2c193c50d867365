# Partition, scan shift
set sdc_mode shift

create_clock -name core_clk -period 5000 [get_ports core_clk]

# Macro enables held off. scan_en is left free so that its tree is timed.
set_case_analysis 1 [get_ports scan_mode]

source [file dirname [info script]]/partition.sdc
