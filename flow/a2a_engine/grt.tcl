# Global route of the top, and repair on its parasitics

source [file join [file dirname [info script]] late.tcl]
open_stage 9_cts

set_routing_layers -signal $signal_layers -clock $clock_layers

set repair_overflow_limit 1000
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose -allow_congestion

# Repair on global routes only once they fit: on an overflowing route the
# detours make the spine's wires read several times too long, and repair
# spent half an hour on 7,000 endpoints without gain.
estimate_parasitics -global_routing
set congestion [open $build/reports/grt_congestion.rpt]
set overflow [regexp -all -line {^violation type} [read $congestion]]
close $congestion
puts "congested gcell edges after global route: $overflow"
if {$overflow < $repair_overflow_limit} {
  global_route -start_incremental
  with_scan_enable {
    repair_design
    with_port_hold_deferred {
      repair_timing -setup
      with_test_hold_limited {with_delay_cells {repair_timing -hold -hold_margin $hold_margin}}
    }
  }
  detailed_placement
  global_route -end_incremental
} else {
  puts "timing repair skipped at this overflow"
}

estimate_parasitics -global_routing
timing_report $build/reports/grt_timing.rpt
write_db $build/10_grt.odb
