# Global route of the top, and repair on its parasitics

source [file join [file dirname [info script]] late.tcl]
open_stage 9_cts

set_routing_layers -signal $signal_layers -clock $clock_layers

# Spine trunks off the partitions' edge
# Each spine net joins the same pin of all eight partitions, which stand in
# one column, so its shortest tree runs along their west edge, where the
# partitions' own layers leave only M7. Vertical routing on M5 and M7 is
# barred from a band along that edge, so the trunks stand in the strip and
# reach the pins by short M4 and M6 stubs.
source [file join [file dirname [info script]] stack.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer_name {M5 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round(($stack_left - $trunk_keepout_west) * $dbu)}] [expr {round($stack_bottom * $dbu)}] \
    [expr {round(($stack_left + $trunk_keepout_east) * $dbu)}] [expr {round(($stack_bottom + $stack_height) * $dbu)}]
}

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
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
} else {
  puts "timing repair skipped at this overflow"
}

estimate_parasitics -global_routing
timing_report $build/reports/grt_timing.rpt
write_db $build/10_grt.odb
