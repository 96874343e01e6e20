# Placement and routing of an ECO's edits on a routed database

source $flow_dir/diodes.tcl

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Fill out, the cells and nets as they stand, and the global router
# listening for the edits
proc eco_begin {} {
  global eco_cells eco_pins
  remove_fillers
  set block [ord::get_db_block]

  # The detailed router reads the tree's non-default rules back as 2,334
  # spacing markers at the clock pins of an unchanged routed block (build
  # flow18), and then spends three passes over the whole die rerouting
  # clock nets. Without the rules it finds none, and new clock wires take
  # the default width.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }

  set eco_cells [dict create]
  foreach inst [$block getInsts] { dict set eco_cells [$inst getName] [cell_state $inst] }
  set eco_pins [dict create]
  foreach net [$block getNets] { dict set eco_pins [$net getName] [net_pins $net] }
  global_route -start_incremental
}

# New and resized cells, and the diodes of SRAM pins whose nets the edits
# split, are legalised around the locked rest. The fixed
# read capture flops become movable once resized, since a larger flop can
# run past its row end. Nets whose pins changed, or whose cells were added,
# resized or moved, lose their wires and are routed again.
proc eco_finish {stage} {
  global eco_cells eco_pins build_dir
  set block [ord::get_db_block]

  # Buffers put before SRAM pins take the pins away from their diodes.
  place_edge_diodes
  global_connect

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set resized [expr {![dict exists $eco_cells $name] || [lindex [dict get $eco_cells $name] 0] ne $master}]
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

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed $net 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [net_pins $net]} {
      dict set changed $net 1
    }
  }
  foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 501 "nets routed again [dict size $changed]"
  global_route -end_incremental

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  detailed_route -output_drc $build_dir/$stage.drc.rpt -verbose 1

  # Antennas that the router left get diodes beside their gates, in room
  # that the fill gives up, and the router runs again.
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/$stage.drc.rpt -verbose 1
  }
  check_antennas -report_file $build_dir/$stage.antenna.rpt
  write_db $build_dir/$stage.odb
}
