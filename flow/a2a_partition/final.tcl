# Fill, extraction, reports and the final views of the routed partition

source [file dirname [info script]]/closure.tcl
source [file dirname [info script]]/../common/corners.tcl
open_step 5_2_route

filler_placement $filler_cells
global_connect
check_placement -verbose

# One set of extraction rules serves every corner.
extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow typical fast} {
  write_spef $build_dir/final_$corner.spef
}

set summary [open $build_dir/final_summary.rpt w]
puts $summary "[llength [get_cells *]] instances"
close $summary
report_design_area >> $build_dir/final_summary.rpt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end >> $build_dir/final_summary.rpt
  report_checks -corner $corner -path_delay min -format end >> $build_dir/final_summary.rpt
}
report_tns >> $build_dir/final_summary.rpt

set report $build_dir/final_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report

write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $build_dir/final_pg.v
save_step 6_final
