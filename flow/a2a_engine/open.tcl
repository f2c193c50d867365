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
  read_sdc $::env(ENGINE_SDC)
}

source $rc_script
set_thread_count $::env(THREADS)
