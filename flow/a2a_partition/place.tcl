# Timing-driven placement, repair and legalization of the stitched netlist

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 3_2_stitched

# The stitched cells are placed near their pins already, so the placer
# goes on from the first placement rather than starting over.
global_placement -timing_driven -incremental -density $place_density

# Pop registers
# A pop leaves its register with 171 ps to the pin, less the derates, and
# its register stands among the arbiter logic that drives it. Each one is
# moved beside its pin, and legalization finds it a site there.
set block [ord::get_db_block]
for {set source 0} {$source < 8} {incr source} {
  set register [$block findInst "u_input_buffer.spine_pop\\\[$source\\\]\$_SDFF_PP0_"]
  set port [$block findBTerm "spine_pop\[$source\]"]
  if {$register eq "NULL" || $port eq "NULL"} {
    error "no pop register or pin for source $source"
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  $register setLocation [expr {[$pin xMax] + 500}] [$pin yMin]
}

estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# Timing repair leaves some long nets over the slew limit.
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

# Reports at the slow corner with placement parasitics
estimate_parasitics -placement
set report $build_dir/placed_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_wns >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

# Functional paths apart from the scan ports
set functional_inputs [get_ports {spine_* egress_ready rst_n rank* bist_start}]
set functional_outputs [get_ports {spine_pop* egress_valid egress_data* egress_header* egress_error bist_done bist_fail* ecc_*}]
report_checks -path_delay max -from [all_registers] -to [all_registers] -digits 1 >> $report
report_checks -path_delay max -from $functional_inputs -digits 1 >> $report
report_checks -path_delay max -to $functional_outputs -digits 1 >> $report
report_checks -path_delay max -from [get_ports {scan_in* scan_en}] -digits 1 >> $report

if {[info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}

save_step 3_3_place
write_def $build_dir/placed.def
