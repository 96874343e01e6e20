# Picture of the placed block

source [file dirname [file normalize [info script]]]/open.tcl
read_db $build_dir/3_place.odb

# Display controls work only inside the (offscreen) GUI.
proc draw_placement {} {
  global build_dir
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2000 $build_dir/sca_placed.png
}
gui::show draw_placement false
