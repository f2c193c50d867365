# Settings of a2a_partition from the clock tree on, by stage

set design a2a_partition
set macro_names {fakeram_256x128 fakeram7_256x32}

# Clock tree
# Port registers must sit within 30 ps of the mean arrival, so skew is
# bounded well inside that.
set cts_max_skew 25
set cts_max_slew 45
set cts_cluster_size 24
set cts_cluster_diameter 30
set sram_clock_buffer BUFx16f_ASAP7_75t_L

# Repair
set hold_margin 5

# Scan enable
# The functional constraints hold scan_en at 0, which hides its tree from
# the repairs, while sign-off's shift mode times scan_en into every scan
# flop's SE pin against the port's minimum delay. Around the repairs of hold
# and of limits, scan_en is let free. Its setup then gets the seven core
# periods (4,998 ps) that fit in the shift period of 5,000 ps, which is
# the period that shift mode times it at, and its hold stays at the launch
# edge, as in shift mode.
proc with_scan_enable {body} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_multicycle_path -setup 7 -from $port
  set_multicycle_path -hold 6 -from $port
  uplevel 1 $body
  unset_path_exceptions -setup -from $port
  unset_path_exceptions -hold -from $port
  set_case_analysis 0 $port
}

# Port budgets
# With both corners loaded, the flow's port budgets count from a register up
# to 15 ps away from the one that sign-off takes at the slow corner, and the
# port paths, each with its port buffer and often a hold buffer in front of
# its register, have least in hand. From global routing on, the repairs time
# every port against its budget in the constraints plus this margin.
set port_repair_margin 15
proc tighten_port_budgets {} {
  set reference [at_mean_arrival core_clk]
  set margin $::port_repair_margin
  foreach {budget ports} {
    543 {spine_data* spine_header* spine_valid*}
    401 {egress_ready}
    150 {rst_n rank* bist_start}
  } {
    set_input_delay -add_delay {*}$reference -max [expr {$budget + $margin}] [get_ports $ports]
  }
  foreach {budget ports} {
    543 {spine_pop*}
    401 {egress_valid egress_data* egress_header* egress_error}
    393 {bist_done bist_fail* ecc_corrected ecc_uncorrected}
  } {
    set_output_delay -add_delay {*}$reference -max [expr {$budget + $margin}] [get_ports $ports]
  }
}

# Routing
# The partition keeps M7 and above for the top.
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.1
# Detailed routing stops after this many seconds, with violations left.
set route_time_limit 2700

# Fill
# Fill in every threshold flavour, since a filler must match its neighbours' implant
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
