# Both corners with the partition's views, for the clock tree and every step after it

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] config.tcl]
set build $::env(ENGINE_BUILD)
set views $::env(PARTITION_VIEWS)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views/a2a_partition.lef

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $views/a2a_partition_slow.lib
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $views/a2a_partition_fast.lib

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set rcx_rules $platform_dir/rcx_patterns.rules

# Repeaters and repair buffers stay LVT, as in placement.
proc set_engine_dont_use {} {
  global dont_use_cells
  set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG|DLL)}]
  set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
}

# Hold repair with the delay cells
# The platform bars the HB cells with every other xp cell. An HB4xp67 gives
# about twice the delay of a BUFx2 for its area, and the top's hold buffers
# are held to a share of its cell area, so hold repair may use them.
set delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
proc with_delay_cells {script} {
  unset_dont_use $::delay_cells
  set failed [catch {uplevel 1 $script} message options]
  set_dont_use $::delay_cells
  return -options $options $message
}

# Egress outputs' hold
# An egress output's hold counts from the partition's early clock pin to the
# top's mean register arrival, and both move until the top is routed. Repaired
# at the clock tree and global route, the outputs took three delay cells (166
# ps at SS) where the routed top needed far less, and flat timing then missed
# setup at them by 21.8 ps (run E7). Their hold is left to the repair on
# extracted wires after detailed routing. This is no constraint: sign-off
# and the route step time these holds.
proc with_egress_hold_deferred {script} {
  set outputs [get_ports {egress?_valid egress?_data* egress?_header* egress?_error}]
  set_false_path -hold -to $outputs
  set failed [catch {uplevel 1 $script} message options]
  unset_path_exceptions -hold -to $outputs
  return -options $options $message
}

# Scan enable
# The functional constraints hold scan_en at 0, so the repairs never saw its
# net: in shift mode sign-off timed it 1.28 ns late into partition 7's
# scan_en pin, over the top's unbuffered wire up the stack (run E7). Around
# each repair scan_en is let free, with its setup on the seven core periods
# (4,998 ps) that fit in the shift period of 5,000 ps, at which shift mode
# times it, and its hold at the launch edge, as in shift mode. This is no
# constraint: sign-off times scan_en in shift mode. Its paths into the cfg_clk
# and tck flops are left out, since in shift mode those flops run on core_clk
# and the repairs, in func mode, would time them as crossings into the slow
# clocks (2.9 ns short in trial run T2).
proc with_scan_enable {script} {
  set port [get_ports scan_en]
  set slow_clocks [get_clocks {cfg_clk tck}]
  unset_case_analysis $port
  set_multicycle_path -setup 7 -from $port
  set_multicycle_path -hold 6 -from $port
  set_false_path -from $port -to $slow_clocks
  set failed [catch {uplevel 1 $script} message options]
  unset_path_exceptions -from $port -to $slow_clocks
  unset_path_exceptions -setup -from $port
  unset_path_exceptions -hold -from $port
  set_case_analysis 0 $port
  return -options $options $message
}

proc open_stage {name {tree_built 1}} {
  global build
  read_db $build/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(ENGINE_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_script
  set_wire_rc -clock -layer M5
  set_engine_dont_use
}

proc reread_constraints {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(ENGINE_SDC)
  set_propagated_clock [all_clocks]
}

proc timing_report {file} {
  report_design_area > $file
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end >> $file
    report_checks -corner $corner -path_delay min -format end >> $file
  }
  report_tns >> $file
  report_clock_skew >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 10 -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
}
