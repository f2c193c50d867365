# Layout settings of a2a_engine, by stage

set design a2a_engine

# Floorplan
set channel 10.0
set east_column 4.0
# The east column's own VSS straps, from the column's west edge
set east_ground_offset 2.95
set strip_width 108.864
set core_margin_x 0.432
set core_margin_y 0.54
set signal_layers M2-M7
set clock_layers M4-M7

# Partitions
set partition_halo_x 0.432
set partition_halo_y 0.54
set tap_distance 25

# Power
set strap_m5_width 0.12
set strap_m5_pitch 10.8
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m8_width 1.6
set strap_m8_pitch 12.5
set strap_m9_width 1.6
set bump_pitch 50.0

# Scan
set scan_chain_count 8

# Placement
set spine_layers M4-M7
set spine_trunk_layers M3-M7
set spine_column_west 10.0
set spine_column_east 104.0
set spine_long_stub 50.0
set place_density 0.6
set max_fanout 24

# Clock tree
# The partitions' views carry their insertion delay, and the tree drives
# each partition's clock pin early by that much.
set cts_max_skew 30
set cts_max_slew 45
set hold_margin 5

# Routing
set routing_adjustment 0.15
set route_time_limit 1800
# Fill in every threshold flavour, since a filler must match its neighbours' implant
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
