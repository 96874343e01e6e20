# Timing ECO on the routed block, at one corner and mode, with extracted
# parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/open.tcl
source $flow_dir/tree.tcl
source $flow_dir/repair.tcl
# The slow corner in scan capture repairs slew, setup and hold. The fast
# corner in the functional mode then repairs slew and hold, in a session of
# its own since the divided AXI clock mixes the corners' latencies. Slew
# comes back at fast because the SRAMs' fast view limits their inputs to
# 0.38 ns, which slow-corner repair does not see.
set stage $::env(FLOW_STAGE)
lassign [dict get {
  5_3_eco {slow capture 5_2_route {design setup hold}}
  5_4_eco {fast func 5_3_eco {design hold}}
} $stage] corner mode input repairs

# Parasitics of the routed wires, extracted before the fill comes out, in
# a session of their own: on build flow12 extraction in this session left
# wires that the detailed router below refused (DRT-1010).
set ::env(EXTRACT_DB) $build_dir/$input.odb
set ::env(EXTRACT_SPEF) $build_dir/$stage.before.spef
exec openroad -no_init -threads $::env(FLOW_THREADS) -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_db $build_dir/$input.odb
read_tree_timing $mode $build_dir/$stage.before $corner
report_stage "$mode mode, $corner corner, routed"

# Repairs on the routed database. Cells that stay keep their place, so that
# only new and resized cells move.
remove_fillers
set block [ord::get_db_block]
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

global_route -start_incremental

# Slew and capacitance on the extracted wires, then setup and hold. Cells
# may change size here, since the placer moves only those that changed.
if {"design" in $repairs} {
  repair_design
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 0.02 -skip_buffer_removal -skip_pin_swap
  set chained [rebuffer_chains 3]
  utl::info FLW 502 "buffers in rebuffer chains after repair [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
repair_timing -hold -hold_margin 0.05

# A resized cell becomes movable, the fixed read capture flops too, since a
# larger flop can run past its row end. Every other placed cell is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set resized [expr {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne $master}]
  if {$resized && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  } elseif {!$resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed, or whose cells were added, resized or moved,
# lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed $net 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $net 1
  }
}
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set changed [dict size $changed]
utl::info FLW 501 "nets routed again $changed"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Signals and clocks on Metal2 to TopMetal1, as in the floorplan stage
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $build_dir/$stage.drc.rpt -verbose 1

# Antennas that the router left get diodes beside their gates, in room that
# the fill gives up, and the router runs again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build_dir/$stage.drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/$stage.antenna.rpt
write_db $build_dir/$stage.odb
