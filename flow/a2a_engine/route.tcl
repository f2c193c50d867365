# Detailed route of the top

source [file join [file dirname [info script]] late.tcl]
open_stage 10_grt
tighten_port_budgets

set_routing_layers -signal $signal_layers -clock $clock_layers
set repair_violation_limit 1000
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_time_limit \
  -verbose 1

# Timing repair on extracted wires, and the last router markers. A route
# that ends with many violations is saved as it is: repair would reroute it
# round after round without closing.
# The marker report gives each violation a "violation type" line followed by
# its sources and box, so the markers are counted by that line.
set violations 0
set drc [open $build/reports/route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $drc
puts "router violations left: $violations"
if {$violations < $repair_violation_limit && [info exists ::env(ROUTE_REPAIR_HOOK)]} {
  with_scan_enable {with_test_hold_limited {with_delay_cells {source $::env(ROUTE_REPAIR_HOOK)}}}
}

write_db $build/11_route.odb
