# Fill, extraction, reports and the final views of the routed top

source [file join [file dirname [info script]] late.tcl]
open_stage 11_eco

filler_placement $filler_cells
global_connect
check_placement -verbose

# One set of extraction rules serves every corner. The top's route still
# ends with router violations, so extraction keeps its result despite them.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
foreach corner {slow typical fast} {
  write_spef $build/final_$corner.spef
}
# The reports read the written parasitics back, one file a corner: timed on
# the extraction in memory, trial run T1's report missed setup by 103 ps and hold
# by 60 ps at the partitions' pins, where the route step's last round and a
# session on the written files both read -0.2 ps and +5.4 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}

timing_report $build/reports/final_timing.rpt
set summary [open $build/final_summary.rpt w]
puts $summary "[llength [get_cells *]] instances"
close $summary
report_design_area >> $build/final_summary.rpt
foreach scene $scenes {
  set out [open $build/final_summary.rpt a]
  puts $out "scene $scene"
  close $out
  report_checks -scenes $scene -path_delay max -format end >> $build/final_summary.rpt
  report_checks -scenes $scene -path_delay min -format end >> $build/final_summary.rpt
}
report_tns >> $build/final_summary.rpt

write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $build/final_pg.v
write_db $build/12_final.odb
