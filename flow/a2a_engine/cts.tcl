# Clock trees of the top, with each partition's clock pin early by its own insertion delay

source [file join [file dirname [info script]] late.tcl]
open_stage 8_placed 0

set_routing_layers -signal $signal_layers -clock $clock_layers

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $cts_max_skew \
  -max_slew $cts_max_slew

# The cfg_clk and tck domains hang behind their scan clock muxes, which the
# tree builder does not pass, so their output nets and the clock gates'
# outputs behind them get trees of their own in a second call.
set mux_roots {}
foreach mux {u_cfg_clock_mux.u_select u_tck_clock_mux.u_select} {
  set net [get_nets -of_objects [get_pins $mux/Y]]
  lappend mux_roots [get_full_name $net]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_clock_gate]} {
      lappend mux_roots [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
}
puts "trees behind the clock muxes: $mux_roots"
clock_tree_synthesis \
  -clk_nets $mux_roots \
  -buf_list $clock_buffers \
  -max_skew $cts_max_skew \
  -max_slew $cts_max_slew
detailed_placement

# Port budgets now count from the tree's mean arrival.
reread_constraints
estimate_parasitics -placement
with_scan_enable {
  repair_design
  with_port_hold_deferred {repair_timing -setup}
}
detailed_placement
if {[info exists ::env(CLOCK_REPAIR_HOOK)]} {
  source $::env(CLOCK_REPAIR_HOOK)
}
estimate_parasitics -placement
with_scan_enable {
  with_port_hold_deferred {with_test_hold_limited {with_delay_cells {repair_timing -hold -hold_margin $hold_margin}}}
}
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir $build/reports
timing_report $build/reports/cts_timing.rpt
write_db $build/9_cts.odb
