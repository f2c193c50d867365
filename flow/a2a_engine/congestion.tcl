# Global route of the placed top, for congestion in the strip

set stage_input 8_placed.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] stack.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set spine_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_partition*] -filter "name =~ spine_*"]]
if {[info exists ::env(SPINE_LAYERS_HOOK)]} {
  source $::env(SPINE_LAYERS_HOOK)
}

set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion_markers.rpt -allow_congestion -verbose
