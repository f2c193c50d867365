# Die, core and rows of the engine

source [file join [file dirname [info script]] open.tcl]
read_verilog $::env(ENGINE_NETLIST)
link_design a2a_engine
read_sdc $::env(ENGINE_SDC)
source [file join [file dirname [info script]] stack.tcl]

# Core two rows in from the bottom and top and eight sites in from the sides
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $make_tracks_script

puts [format "die %.3f x %.3f um, partition pitch %.3f um, stack at (%.3f %.3f)" \
  $die_width $die_height $partition_pitch $stack_left $stack_bottom]

write_db $build/2_floorplan.odb
