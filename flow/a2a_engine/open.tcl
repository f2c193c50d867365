# Kit views, the partition's views and the previous stage's database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] config.tcl]
set build $::env(ENGINE_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $::env(PARTITION_LIB)

if {[info exists stage_input]} {
  read_db $build/$stage_input
  if {[info exists stage_modes]} {
    # Each mode of stage_modes in a scene of its own, at the slow corner
    set sdc_dir [file dirname $::env(ENGINE_SDC)]
    foreach mode $stage_modes {
      read_sdc -mode $mode $sdc_dir/$mode.sdc
    }
    foreach mode $stage_modes {
      define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $::env(PARTITION_LIB)]
    }
    set_mode [lindex $stage_modes 0]
  } else {
    read_sdc $::env(ENGINE_SDC)
  }
}

source $rc_script
set_thread_count $::env(THREADS)
