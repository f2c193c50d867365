# Clock tree: a balanced register tree, and an early branch for the SRAMs

source [file dirname [info script]]/closure.tcl
source [file dirname [info script]]/../common/corners.tcl
open_step 3_3_place 0

# The input region has done its work in placement. The tree's buffers join
# no group and would be kept out of it, far from their sinks.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM clock pins
# The macros want 50 ps of input hold. Taken off the register tree and fed
# from the root, their clock comes about one tree depth early, so the write
# paths meet hold without delay cells and the read paths gain the same time.
set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Register tree
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $cts_max_skew \
  -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# SRAM branch
# A root buffer beside the clock port, next to the register tree's own root,
# and a small tree of its own to the twelve pins.
set master [[ord::get_db] findMaster $sram_clock_buffer]
set buffer [odb::dbInst_create $block $master sram_clock_buffer]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $sram_net
foreach pin $sram_clock_pins {
  $pin connect $sram_net
}
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
$buffer setLocation [$port_box xMin] [$port_box yMax]
$buffer setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -buf_list $clock_buffers -max_slew $cts_max_slew
detailed_placement

# Port budgets now count from the tree's mean arrival.
reread_constraints
estimate_parasitics -placement
with_scan_enable {
  repair_design -slew_margin 10
}
repair_timing -setup
detailed_placement

# Setup repair and legalization move the tree's sinks, which the pin
# registers' hold against the port budget cannot absorb, so the tree is
# evened out again before hold is repaired.
if {[info exists ::env(CLOCK_REPAIR_HOOK)]} {
  source $::env(CLOCK_REPAIR_HOOK)
}
estimate_parasitics -placement
with_scan_enable {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $build_dir/cts_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

save_step 4_1_cts
