# Picture of the placed engine, drawn offscreen

source [file join [file dirname [info script]] .. common platform.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.5 $::env(PICTURE_PNG)
}
gui::show draw_placement false
