# Final database, DEF, netlist and extracted parasitics

source [file dirname [file normalize [info script]]]/open.tcl
read_db $build_dir/5_10_eco.odb

global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build_dir/6_final.v

# One extraction, with a copy for each corner. The database and DEF are
# written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

source $flow_dir/spef_corners.tcl
write_corner_spefs $build_dir/6_final.spef
