# Detailed route

source [file dirname [info script]]/closure.tcl
source [file dirname [info script]]/../common/corners.tcl
open_step 5_1_grt
tighten_port_budgets

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_time_limit \
  -verbose 1

# Timing repair on extracted wires, and the last router markers
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
  with_scan_enable {source $::env(ROUTE_REPAIR_HOOK)}
}

save_step 5_2_route
