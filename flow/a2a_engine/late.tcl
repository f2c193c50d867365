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
set corner_libs [dict create \
  slow [concat $slow_libs $views/a2a_partition_slow.lib] \
  fast [concat $fast_libs $views/a2a_partition_fast.lib]]

# Modes
# Sign-off times shift and capture as well as func, and the flow repaired
# func alone: run E9 then missed hold by 63 ps in shift and capture, where the
# 1687 network's synchronizers run on core_clk, and setup by 608 ps in
# capture, where the TAP logic runs at the core period. Every step from the
# clock tree on times the three modes at both corners together, so that each
# repair sees them all. The BIST and TAP modes have func's clocks and case
# analysis, so func stands for them.
set timing_modes {func shift capture}
set sdc_dir [file dirname $::env(ENGINE_SDC)]
set scenes {}
foreach mode $timing_modes {
  foreach corner {slow fast} {
    lappend scenes ${mode}_$corner
  }
}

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

# Ports' hold
# A port's hold counts from the top's mean register arrival, which moves until
# the top is routed, and the estimates before routing read these holds worse
# than the routed layout has them. Repaired at the clock tree and global
# route, the egress outputs took three delay cells (166 ps at SS) where the
# routed top needed far less, and flat timing then missed setup at them by
# 21.8 ps (run E7). The ingress inputs did the same in run E18: global route's
# repair gave ingress2_data[96] three delay cells (HB3, HB3, HB2, 220 ps at
# SS), its routed hold slack at FF was +35.7 ps with them, and its setup
# missed by 27.7 ps at SS; reg_req took four hold buffers into the register
# port. The hold of every path from an input or to an output is therefore
# left to the repair on extracted wires after detailed routing, which pads
# each to the margin and no further. Around the repairs before routing, setup
# repair included (it pads hold where it has sized cells), those holds are
# not timed. This is no constraint: sign-off and the route step time them.
proc port_hold_paths {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk cfg_clk tck}} {
      lappend inputs $port
    }
  }
  return [list $inputs [all_outputs]]
}
proc with_port_hold_deferred {script} {
  lassign [port_hold_paths] inputs outputs
  foreach_mode {
    set_false_path -hold -from $inputs
    set_false_path -hold -to $outputs
  }
  set failed [catch {uplevel 1 $script} message options]
  foreach_mode {
    unset_path_exceptions -hold -from $inputs
    unset_path_exceptions -hold -to $outputs
  }
  return -options $options $message
}

# Test-mode hold
# With hold repaired in all three modes, run E10 took 28,500 hold buffers
# where run E9, repaired in func alone, took 21,200, and the hold buffers'
# share of the top's cell area is already over its limit. A core_clk flop has
# the same clock and data paths in every mode, so func stands for it. The
# cfg_clk and tck flops take core_clk through their clock muxes in shift and
# capture, and the synchronizers' first stages then see same-clock paths from
# the core domain (sign-off missed hold there by 63 ps in run E9, and by 45 ps
# at the register port's inputs in run E11). Around each hold repair, shift
# and capture therefore keep the hold checks at those flops alone. This is no
# constraint: sign-off times hold in every mode.
proc with_test_hold_limited {script} {
  set kept {}
  foreach pin [all_registers -clock {cfg_clk tck} -data_pins] {
    dict set kept [get_full_name $pin] 1
  }
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![regexp {synchronizer\.stage\[0\][^/]*/D$} $name] && ![dict exists $kept $name]} {
      lappend endpoints $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == a2a_partition" *] -filter "direction == input"] {
    if {![regexp {/core_clk$} [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
  foreach mode {shift capture} {
    set_mode $mode
    set_false_path -hold -to $endpoints
  }
  set_mode func
  set failed [catch {uplevel 1 $script} message options]
  foreach mode {shift capture} {
    set_mode $mode
    unset_path_exceptions -hold -to $endpoints
  }
  set_mode func
  return -options $options $message
}

# Runs a script in each mode in turn, and ends in func
proc foreach_mode {script} {
  foreach mode $::timing_modes {
    set_mode $mode
    uplevel 1 $script
  }
  set_mode func
}

# Port budgets
# Sign-off counts a port budget from the mean arrival that it finds at one
# corner, and the flow's constraints, with both corners loaded, from a
# register up to 15 ps away, so in run E9 the top met its ingress budgets in
# the flow and missed them by 15.2 ps at sign-off. The repair on extracted
# wires times every link port against its budget plus this margin. At global
# route the margin cost setup elsewhere (-108 ps in run E11, -59 ps without it
# in trial run T3), so it waits for the routed repair. The egress ready inputs get more, since flat timing missed
# setup from egress1_ready into partition 1 by 27.8 ps in run E9, where
# the top met its own budget through the partition's timing view.
set port_repair_margin 15
set ready_repair_margin 40
proc tighten_port_budgets {} {
  foreach mode {func capture} {
    set_mode $mode
    set reference [at_mean_arrival core_clk]
    set_input_delay -add_delay {*}$reference -max [expr {357 + $::port_repair_margin}] \
      [get_ports {ingress?_valid ingress?_data* ingress?_header*}]
    set_output_delay -add_delay {*}$reference -max [expr {357 + $::port_repair_margin}] [get_ports ingress?_credit]
    set_output_delay -add_delay {*}$reference -max [expr {321 + $::port_repair_margin}] \
      [get_ports {egress?_valid egress?_data* egress?_header* egress?_error}]
    set_input_delay -add_delay {*}$reference -max [expr {321 + $::ready_repair_margin}] [get_ports egress?_ready]
  }
  set_mode func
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
  foreach mode $::timing_modes {
    read_sdc -mode $mode $::sdc_dir/$mode.sdc
  }
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
    }
  }
  if {$tree_built} {
    foreach_mode {set_propagated_clock [all_clocks]}
  }
  source $::rc_script
  set_wire_rc -clock -layer M5
  set_engine_dont_use
  set_mode func
}

proc reread_constraints {} {
  set ::clock_tree_built 1
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    read_sdc -mode $mode $::sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc timing_report {file} {
  report_design_area > $file
  foreach scene $::scenes {
    set out [open $file a]
    puts $out "scene $scene"
    close $out
    report_checks -scenes $scene -path_delay max -format end >> $file
    report_checks -scenes $scene -path_delay min -format end >> $file
  }
  report_tns >> $file
  report_clock_skew >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 10 -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
}
