# Die, rows, tracks and routing layers

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef [macro_lef $macro]
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] $die_height] \
  -site $site
source $make_tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_step 2_1_floorplan
