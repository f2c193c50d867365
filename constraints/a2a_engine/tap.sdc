# Engine, TAP access mode
set sdc_mode tap

create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# The 1687 network is live with the scan logic idle
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source [file dirname [info script]]/engine.sdc
