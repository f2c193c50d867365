# Engine, for writing its hand-off timing views
set sdc_mode view

create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Clock muxes on cfg_clk and tck. scan_en is left free so that the views keep
# the scan arcs, which the chip times in shift mode.
set_case_analysis 0 [get_ports scan_mode]

source [file dirname [info script]]/engine.sdc
