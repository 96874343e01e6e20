# Picture of the placed or routed block

source [file dirname [file normalize [info script]]]/open.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb

# Display controls work only inside the (offscreen) GUI.
proc draw_placement {image} {
  global build_dir
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2000 $build_dir/$image.png
}
set image [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "sca_placed"}]
gui::show "draw_placement $image" false
