# Global route, repair on its parasitics, and antenna repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/open.tcl
source $flow_dir/tree.tcl
source $flow_dir/diodes.tcl
read_db $build_dir/4_hold.odb

# Diodes at the SRAM edges (flow/diodes.tcl), legalised around the placed
# cells before the router sees their nets
proc legalise_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match edge_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
place_edge_diodes
global_connect
legalise_new_cells

# Metal2 and Metal3 carry most pin access, so they keep the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Over the SRAMs Metal5 is the only horizontal layer, and the grid's via
# stacks down to their Metal4 supply stripes already take some of its
# tracks. With the reduction above as well, signals that cross the
# analysis history macro overflowed Metal5 there (272 of 291 overflows).
# No cell sits over a macro, so no pin access needs that reserve.
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] \
    -layer Metal5 -adjustment 0.0
}

# Without -allow_congestion, any overflow stops the stage here. The router
# runs before the timing is read: with the timer loaded, each of its
# overflow iterations took 24 s in place of 3 s.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/5_1_grt.congestion.rpt
read_tree_timing $::env(FLOW_MODE)
estimate_parasitics -global_routing
report_stage "global route"

# Slew and capacitance on the routes' parasitics, then the changed nets
# again. Timing is repaired before (clock tree and hold stages) and after
# (extracted, on the routed database), since repair here with incremental
# routing ran 10 minutes without progress.
global_route -start_incremental
# The flow's own slew bound, under the kit's 2.5 ns at slow. Without it,
# cells that come in one size only (sg13g2_o21ai_1, sg13g2_nand3_1) drove
# the store read-select fan-in across the strips at 1.2 to 1.7 ns of slew
# and 1.3 to 2.1 ns of delay a stage, which repair_timing could neither
# upsize nor rebuffer (RSZ-0075) once routed. A buffer at such a driver
# takes most of that delay.
set_max_transition 1.0 [current_design]
repair_design -match_cell_footprint
# Buffers that split an SRAM pin's net leave the pin without its diode.
place_edge_diodes
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt.congestion.rpt

# Antennas, with diodes beside the gates
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/5_1_grt.antenna.rpt

estimate_parasitics -global_routing -spef_file $build_dir/5_1_grt.spef
report_stage "global route repaired"
write_db $build_dir/5_1_grt.odb
