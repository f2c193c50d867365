# Picture of the partition, placed or routed

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef [macro_lef $macro]
}
read_def $::env(PICTURE_DEF)

# Cells and macros only; the grid would hide them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Without -area the offscreen window has no size and nothing is written.
save_image -area [list 0 0 $die_width $die_height] -resolution 0.1 $::env(PICTURE_PNG)
