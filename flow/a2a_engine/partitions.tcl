# Partition column against the east edge, partition 0 at the south, all R0

set stage_input 3_pins.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] stack.tcl]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "a2a_partition"} {
    continue
  }
  if {![regexp {^u_partition([0-7])$} [$inst getName] -> index]} {
    error "unexpected partition instance [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [partition_origin $index] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows stop one site short of the partitions, taps at most 25 um apart
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y

write_db $build/4_partitions.odb
