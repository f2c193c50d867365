# Timing-driven placement and repair from the stitched netlist

set stage_input 7_scan_stitch.odb
# Placement times capture mode beside func. In capture the register port's
# cfg_clk flops and the TAP's and 1687 network's tck flops take core_clk
# through their clock muxes, and reg_req, reg_write, reg_addr, reg_wdata, tms
# and tdi have the ingress pins' 357 ps budget. Timed in func alone, where
# those flops run at 4 and 20 ns, placement put them about 400 um from their
# south-edge pins (run E18), and those paths then missed on wire alone.
set stage_modes {func capture}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] stack.tcl]

set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG|DLL)}]

# Repeaters and repair buffers come from LVT. With SLVT allowed, the spine's
# 37,000 repeaters took the top to 29% SLVT, over the specification's 25% cap.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# The spine's stubs reach the partitions' pins on M4 and M6, and its trunks run up
# their columns on M3, M5 and M7, so its repeaters are spaced for those layers and
# not for M2.
set spine_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_partition*] -filter "name =~ spine_*"]]
if {[info exists ::env(SPINE_LAYERS_HOOK)]} {
  source $::env(SPINE_LAYERS_HOOK)
}
puts "spine: [llength $spine_nets] partition pins on $spine_layers"

# The trunks in their columns, from the driver to the partitions' tap buffers
set spine_nets [get_nets -of_objects [get_pins spine_tap_*/A]]
set spine_layers $spine_trunk_layers
if {[info exists ::env(SPINE_LAYERS_HOOK)]} {
  source $::env(SPINE_LAYERS_HOOK)
}
puts "spine: [llength $spine_nets] trunks on $spine_layers"

set block [ord::get_db_block]
proc count_repeaters {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set repeaters_before [count_repeaters $block]

# Port buffers, then placement again with timing
buffer_ports
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# Timing
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

write_db $build/8_placed.odb
write_def $build/placed.def

# Reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_setup_ss.rpt
report_tns > $reports/placed_summary.rpt
report_wns >> $reports/placed_summary.rpt
report_design_area >> $reports/placed_summary.rpt

# Utilization of the strip and of its part beside the hub (taps counted as cells)
proc region_utilization {block x1 y1 x2 y2} {
  set dbu [$block getDefUnits]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x1 * $dbu && $x < $x2 * $dbu && $y >= $y1 * $dbu && $y < $y2 * $dbu} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x2 * $dbu) - max([$box xMin], $x1 * $dbu)}]
    set height [expr {min([$box yMax], $y2 * $dbu) - max([$box yMin], $y1 * $dbu)}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  return [expr {100.0 * $cells / $rows}]
}
set middle [expr {$die_height / 2.0}]
set report [open $reports/placed_summary.rpt a]
puts $report [format "strip utilization %.1f%%" [region_utilization $block 0 0 $stack_left $die_height]]
puts $report [format "strip utilization beside the hub (+-70 um) %.1f%%" \
  [region_utilization $block 0 [expr {$middle - 70}] $stack_left [expr {$middle + 70}]]]
puts $report "repeaters added in placement [expr {[count_repeaters $block] - $repeaters_before}]"
close $report

if {[info exists ::env(PLACE_REPORT_HOOK)]} {
  set build_dir $reports
  source $::env(PLACE_REPORT_HOOK)
}
