# Partition, functional mode
set sdc_mode func

create_clock -name core_clk -period 714 [get_ports core_clk]

# Mission mode: macros enabled, scan enable low
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source [file dirname [info script]]/partition.sdc
