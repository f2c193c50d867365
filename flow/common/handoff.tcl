# Hand-off views of a routed level: Liberty for one corner, the abstract LEF,
# or the constraints of one mode with the port budgets resolved. The Liberty
# is written from the level's view constraints, which set no driving cell
# (the model would count it into every arc) and no derate (the level above
# applies its own), and leave scan_en free so that the scan arcs stay.

source [file join [file dirname [info script]] platform.tcl]
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(LEVEL_DEF)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $rc_script
read_spef $::env(LEVEL_SPEF)

set design [current_design]
if {$::env(HANDOFF_KIND) eq "views"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
} else {
  # The mode's constraints as timed on this layout: the port budgets that
  # count from the registers' mean clock arrival name their reference pin.
  write_sdc $out_dir/${design}_$::env(HANDOFF_MODE).sdc
}
