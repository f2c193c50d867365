# Partition, for writing its timing views
set sdc_mode view

create_clock -name core_clk -period 714 [get_ports core_clk]

# Macros enabled. scan_en is left free so that the views keep the scan arcs,
# which the engine times in shift mode.
set_case_analysis 0 [get_ports scan_mode]

source [file dirname [info script]]/partition.sdc
