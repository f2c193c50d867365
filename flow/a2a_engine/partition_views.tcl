# Abstract and timing view of the partition, one corner a run

source [file join [file dirname [info script]] .. common platform.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef [macro_lef $macro]
}

# With several corners loaded the fast view would take the slow clock-to-output,
# so each corner is written in a run of its own.
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty [macro_lib $macro]
}
read_def $::env(PARTITION_DEF)
set_thread_count $::env(THREADS)

# The model would count the clock port's driving cell into every arc, so the
# views are written with the SDC's set_driving_cell lines ignored.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
# A routed partition is timed on its parasitics with its tree, a placed one
# on estimates with ideal clocks.
if {[info exists ::env(PARTITION_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(PARTITION_SDC)
  set_propagated_clock [all_clocks]
  source $rc_script
  read_spef $::env(PARTITION_SPEF)
} else {
  read_sdc $::env(PARTITION_SDC)
  source $rc_script
  estimate_parasitics -placement
}

write_timing_model -library_name a2a_partition_$corner -cell_name a2a_partition $views/a2a_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/a2a_partition.lef
}
