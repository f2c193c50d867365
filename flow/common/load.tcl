# Libraries, constraints and the previous step's database for a layout step

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Timing is judged at the slow corner until the clock tree is built.
foreach lib $slow_libs {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty [macro_lib $macro]
}

# Layout may size scan flops and clock gates, which synthesis could not use.
set layout_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]

proc open_step {name} {
  global build_dir rc_script layout_dont_use
  read_db $build_dir/$name.odb
  read_sdc $::env(SDC)
  source $rc_script
  set_dont_use $layout_dont_use
}

proc save_step {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
