# Layout settings of a2a_partition, by stage

set design a2a_partition
set macro_names {fakeram_256x128 fakeram7_256x32}

# Floorplan
# The west edge carries 2,192 spine pins at 18.2 pins per um, so the
# partition is 125 um tall. The input buffer, the crossbar, the write
# arbiter and the write registers stand west of the macro row, which needs
# about 70 um there, and 280.8 um wide gives 61% utilization after the
# clock tree.
set die_width 280.8
set die_height 125.0
# Rows and the power grid stop short of the west and east edges, so the
# side pins can be reached on M6 between the grid's M6 straps' ends.
set core_inset_x 4.05
# Rows start one row above the south edge, so that the rails' via stacks
# under the grid's M5 straps stay inside the outline and the top can reach
# the south pins on M5 from below.
set core_inset_y 0.27
set signal_layers M2-M6
set clock_layers M4-M6

# Pins
# Side pins use every second track of M4 and M6 (18.2 pins per um). The
# spine fills the west edge; egress sits beside the logic band, since the
# macro row reaches the east edge.
set side_layers {M4 M6}
set side_track_step 2
set spine_span {2.0 123.0}
set egress_span {1.0 39.0}
set south_layer M5
set south_pitch 0.768
set south_start 1.2

# Macros
# West to east: bank 0 data, checks of banks 0 and 1, bank 1 data, bank 2
# data, checks of banks 2 and 3, bank 3 data. Each pair faces a pin channel.
# The row ends flush with the east edge, so the input buffers get all the
# room left at the west edge.
set data_channel 8.0
set check_channel 5.0
set macro_halo 1.0

# Power
set strap_m5_width 0.12
set strap_m5_pitch 2.16
set strap_m6_width 0.288
set strap_m6_pitch 4.32
set tap_distance 25
set tap_row_min_width 10.0

# Scan
set scan_chain_count 6

# Placement
set place_density 0.72
set port_buffer_cell BUFx2_ASAP7_75t_L
set crossbar_depth 10
