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
# M6 straps join the M5 straps to the M7 straps outside the partitions. Both
# of those run north, so a direct M5 to M7 connection is one via bar the
# strap's length, and its M6 broke rule M6.W.2 (vertical M6 at most 640 nm,
# 75 markers in whole run S8). Twelve pairs a partition pitch put one VDD and
# one VSS strap in every channel, 2.27 um from the partitions.
set strap_m6_width 0.288
set strap_m6_per_pitch 12
set strap_m6_first 0.72
# Pins on the west edge keep this far from an M6 strap's centre line, so
# that no strap ends beside a pin on its own track
set strap_m6_pin_clearance 0.4
# The strip's M6 straps stop this far short of each partition's west pins,
# and the east column's stay clear of the egress pins' span
set strap_m6_pin_gap 3.2
set strap_m6_egress_span 40.0
set strap_m7_width 0.544
set strap_m7_pitch 10.8
# M8 and M9 carry the bumps' current at up to 3.7 W/mm2 over the partitions,
# and sign-off's drop at the partitions' pins was 8.4% with one 1.6 um M9 strap
# a bump and M8 every 12.5 um (run E9). Each bump now lands on a group of M9
# straps of its own rail, 20.8 um across, and M8 comes every 6.25 um a rail.
# The straps keep under the 2 um width limit of M8 and M9. The grid builder
# left out every other M9 strap of a group at 2.0 um spacing, and keeps them
# all at 3.2 um.
set strap_m8_width 1.6
set strap_m8_pitch 6.25
set strap_m9_width 1.6
set strap_m9_group 5
set strap_m9_group_pitch 4.8
set bump_pitch 50.0
# Points a bump feeds along each strap under it, from the bump's centre
set bump_points_y {-8.0 0.0 8.0}
# The west edge's end cells lay 7.3 um from the first VSS strap, whose drop
# read 3.39% there in run E9, so a VSS strap on M5 and on M7 runs along the edge.
set west_ground_offset 0.3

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
