# First pin placement by side, refined after global placement

source [file dirname [file normalize [info script]]]/open.tcl
open_stage $build_dir/2_2_floorplan.odb $::env(FLOW_MODE)

place_ports

write_db $build_dir/2_3_pins.odb
