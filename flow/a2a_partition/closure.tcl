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
