# Partition, memory BIST mode
set sdc_mode bist

create_clock -name core_clk -period 714 [get_ports core_clk]

# March runs at speed with the scan logic idle
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source [file dirname [info script]]/partition.sdc
