# Both corners, for the clock tree and every step after it

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach macro $macro_names {
  read_liberty -corner slow [macro_lib $macro]
  read_liberty -corner fast [macro_lib $macro]
}

set layout_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]

# Clock tree cells, LVT like the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Clock nets are estimated on M5 rather than at the platform's mean of
# 51 ohm/um, which would make the tree look twice as slow as routed.
proc set_clock_wire_rc {} {
  source $::rc_script
  set_wire_rc -clock -layer M5
}

# A step after the tree reads the constraints with the tree built, so the
# port budgets count from the registers' mean clock arrival.
proc open_step {name {tree_built 1}} {
  global build_dir layout_dont_use
  read_db $build_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_clock_wire_rc
  set_dont_use $layout_dont_use
}

proc reread_constraints {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc save_step {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

set rcx_rules $platform_dir/rcx_patterns.rules
