# Global route, and repair on its parasitics

source [file dirname [info script]]/closure.tcl
source [file dirname [info script]]/../common/corners.tcl
open_step 4_1_cts
tighten_port_budgets

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
set report $build_dir/grt_timing.rpt
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
global_route -start_incremental
with_scan_enable {
  repair_design -slew_margin 10
}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
with_scan_enable {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

save_step 5_1_grt
