# Detailed route of the top

source [file join [file dirname [info script]] late.tcl]
open_stage 10_grt

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_time_limit \
  -verbose 1

# Timing repair on extracted wires, and the last router markers
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
  source $::env(ROUTE_REPAIR_HOOK)
}

write_db $build/11_route.odb
