# First spread of the cells, then the top chains stitched by location

set stage_input 6_scan_swap.odb
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] spine_taps.tcl]
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

write_db $build/7_scan_stitch.odb
