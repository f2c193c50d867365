# Layout settings of a2a_engine, by stage

set design a2a_engine

# Floorplan
set channel 10.0
set east_column 4.0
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
set place_density 0.6
set max_fanout 24
