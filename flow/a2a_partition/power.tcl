# Taps and power grid, M1 to M6

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 2_3_macros

# Taps
# Rows are cut around each macro by its halo. Row pieces in the pin
# channels are dropped, since no cell may stand there.
tapcell \
  -distance $tap_distance \
  -row_min_width $tap_row_min_width \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the partition's supply pins. The top's M7 straps land on
# them across the core, which ends 4 um inside the side edges so that the
# side pins on M6 stay clear of them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# Macro supplies are M4 straps across the cell. M5 straps over each macro
# pick them up and meet the core grid's M6.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_step 2_4_power
