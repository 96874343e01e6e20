# Hand-off views of the block and their read-back

source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/tree.tcl
set view $::env(VIEWS_VIEW)
set views_dir $::env(VIEWS_DIR)
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]

# Pin side by name, as the pins were placed
proc pin_side {name} {
  if {[string match in_* $name] || [string match scan_in* $name]} { return west }
  if {[string match out_* $name] || [string match scan_out* $name]} { return east }
  return south
}

proc axi_data_port {name} {
  return [expr {[string match axi_* $name] && $name ne "axi_aclk"}]
}

# OpenSTA only warns when an SDC names an object that is not there, so while
# a view is read every lookup that finds nothing stops the read.
proc read_sdc_strict {args} {
  set lookups {get_ports get_pins get_cells get_nets get_clocks}
  foreach command $lookups {
    rename ::$command ::lenient_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [lenient_@ {*}$args]
      if {![llength $found]} {
        utl::error FLW 631 "@ $args finds nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc {*}$args} message]
  foreach command $lookups {
    rename ::$command {}
    rename ::lenient_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Read-back, each view by the tool that uses it
if {$view eq "check"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef [lsort [glob $sram_dir/lef/RM_IHPSG13_*P_256x*_c2_bm_bist.lef]] {
    read_lef $lef
  }

  # Netlist, constraints and parasitics
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [lsort [glob $sram_dir/lib/RM_IHPSG13_*P_256x*_c2_bm_bist_slow_1p08V_125C.lib]] {
    read_liberty $lib
  }
  read_verilog $views_dir/sca.v
  link_design sca
  read_sdc_strict $views_dir/sca.sdc
  set clocks {}
  foreach clock [all_clocks] { lappend clocks [get_name $clock] }
  set clocks [lsort $clocks]
  if {$clocks ne {axi_aclk axi_clk core_clk tck}} {
    utl::error FLW 608 "sca.sdc defines the clocks $clocks"
  }
  # Parasitics of one file, read alone: every driver whose net has a load
  # must be annotated, and none partially. The nominal file goes on to the
  # checks below, and each corner's file is read in a session of its own,
  # since read_spef keeps what an earlier file annotated.
  set dangling 0
  foreach net [get_nets *] {
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr dangling
    }
  }
  set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "sca.spef"}]
  read_spef $views_dir/$spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set summary [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $summary match missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $summary match partial]} {
    utl::error FLW 632 "no annotation summary after reading $spef"
  }
  if {$missing != $dangling || $partial != 0} {
    utl::error FLW 633 "$spef leaves $missing drivers unannotated ($dangling nets have no load) and $partial partially"
  }
  utl::info FLW 634 "$spef annotates every driver with a load: $missing unannotated, all on nets with no load"
  if {$spef ne "sca.spef"} {
    exit
  }
  report_parasitic_annotation -report_unannotated
  report_wns -max
  report_worst_slack -min

  # Constraints of the other modes, each into a mode of its own
  if {![info exists ::env(VIEWS_MODES)]} {
    utl::warn FLW 629 "VIEWS_MODES is not set, so no test-mode constraints are read back"
  } else {
    foreach mode $::env(VIEWS_MODES) {
      read_sdc_strict -mode $mode $views_dir/sca_$mode.sdc
      utl::info FLW 630 "sca_$mode.sdc read with the netlist"
    }
  }

  # Abstract
  read_lef $views_dir/sca.lef
  set master [[ord::get_db] findMaster sca]
  if {$master eq "NULL"} {
    utl::error FLW 603 "$views_dir/sca.lef has no macro sca"
  }
  set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set width [$master getWidth]
  set height [$master getHeight]

  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      lappend supplies $name
      set layer TopMetal1
    } else {
      lappend pins $name
      set side [pin_side $name]
      set layer [expr {$side eq "south" ? "Metal2" : "Metal3"}]
    }
    set boxes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr boxes
        if {[[$box getTechLayer] getName] ne $layer} {
          utl::error FLW 610 "sca.lef pin $name has a shape on [[$box getTechLayer] getName], not $layer"
        }
        if {$type in {POWER GROUND}} continue
        set edge [dict get [list west [$box xMin] east [expr {$width - [$box xMax]}] south [$box yMin]] $side]
        if {$edge != 0} {
          utl::error FLW 611 "sca.lef pin $name is not on the $side edge"
        }
      }
    }
    if {$boxes == 0} {
      utl::error FLW 612 "sca.lef pin $name has no shape"
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    utl::error FLW 613 "sca.lef supply pins are [lsort $supplies], not VDD and VSS"
  }

  # Every block layer is closed over the whole outline, and TopMetal2 is left free.
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "TopMetal2"} {
      utl::error FLW 614 "sca.lef obstructs TopMetal2"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered $layer
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $covered} {
      utl::error FLW 615 "sca.lef leaves part of $layer open over the block"
    }
  }
  set pins [lsort $pins]
  utl::info FLW 616 "sca.lef: outline [expr {$width / $dbu}] x [expr {$height / $dbu}] um, [llength $pins] pins on their edges, VDD and VSS on TopMetal1"

  # Timing models
  foreach corner {slow fast} {
    read_liberty $views_dir/sca_$corner.lib
    set cell [[sta::find_liberty sca_$corner] find_liberty_cell sca]
    if {$cell eq "NULL"} {
      utl::error FLW 604 "sca_$corner.lib has no cell sca"
    }
    set ports {}
    set members [$cell liberty_port_iterator]
    while {[$members has_next]} {
      set port [$members next]
      if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} { lappend ports [[$bits next] bus_name] }
        $bits finish
      } else {
        lappend ports [$port bus_name]
      }
    }
    $members finish
    set ports [lsort [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]]
    if {$ports ne $pins} {
      utl::error FLW 605 "sca_$corner.lib ports differ from the pins of sca.lef"
    }

    # The AXI ports are timed against axi_aclk, which follows core_clk.
    set arc_sets [$cell timing_arc_sets]
    if {![llength $arc_sets]} {
      utl::error FLW 606 "sca_$corner.lib has no timing arcs"
    }
    set axi_arcs 0
    set forwarded 0
    foreach arc_set $arc_sets {
      # The reader adds clock tree arcs without a start to every clock pin.
      if {[string match "* clock tree path" [$arc_set role]]} continue
      set from [[$arc_set from] bus_name]
      set to [[$arc_set to] bus_name]
      if {[axi_data_port $to] || [axi_data_port $from]} {
        if {$from ne "axi_aclk"} {
          utl::error FLW 618 "sca_$corner.lib times $to from $from"
        }
        incr axi_arcs
      }
      if {$from eq "core_clk" && $to eq "axi_aclk"} { incr forwarded }
    }
    if {!$axi_arcs || !$forwarded} {
      utl::error FLW 619 "sca_$corner.lib lacks the AXI arcs or the arc from core_clk to axi_aclk"
    }
    utl::info FLW 607 "sca_$corner.lib: [llength $ports] ports as in sca.lef, [llength $arc_sets] arc sets, $axi_arcs of them AXI"
  }

  # Layout
  set gds_check {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("sca")
if top is None or top.is_empty():
    sys.exit("no cell sca")
box = top.bbox()
print(f"{box.left} {box.bottom} {box.right} {box.top} {layout.dbu}")
  }
  lassign [exec $::env(PYTHON_EXE) -c $gds_check $views_dir/sca.gds 2>@ stderr] left bottom right top unit
  set scale [expr {$unit * $dbu}]
  if {round($left * $scale) != 0 || round($bottom * $scale) != 0
      || round($right * $scale) != $width || round($top * $scale) != $height} {
    utl::error FLW 620 "sca.gds cell sca does not match the outline of sca.lef"
  }
  utl::info FLW 621 "sca.gds: cell sca, [expr {($right - $left) * $unit}] x [expr {($top - $bottom) * $unit}] um"
  exit
}

file mkdir $views_dir
read_db $build_dir/$stage.odb

# Extracted parasitics, or the placement's estimate when an earlier stage is tried
set spef ""
if {![info exists ::env(VIEWS_PARASITICS)] || $::env(VIEWS_PARASITICS) ne "estimate"} {
  set spef $build_dir/$stage
  if {![file exists $spef.spef] && ![file exists ${spef}_slow.spef]} {
    utl::error FLW 601 "$spef.spef is missing"
  }
}

# Abstract and constraints
if {$view eq "abstract"} {
  # The abstract closes every block layer over the whole outline, also the
  # strips along the edges that hold no shapes, so that the chip routes only
  # TopMetal2 across the block. The obstructions stay in this session.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/sca.lef

  read_tree_timing func $spef slow
  report_wns -max
  report_worst_slack -min
  write_sdc -no_timestamp $views_dir/sca.sdc
  exit
}

# Constraints of a test mode or MBIST, after the clock tree
if {$view eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  read_tree_timing $mode $spef slow
  report_wns -max
  report_worst_slack -min
  write_sdc -no_timestamp $views_dir/sca_$mode.sdc
  exit
}

# Timing model of one corner
if {$view ni {slow fast}} {
  utl::error FLW 602 "unknown view $view"
}

# write_timing_model starts every clock arc at the clock port, so a driving
# cell there would be counted into each of them. set_drive cannot take a
# driving cell back once it is set, so the clock ports are left out of
# set_driving_cell while the constraints are read.
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
  set data_ports [all_inputs -no_clocks]
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {$port in $data_ports} { lappend ports $port }
  }
  if {[llength $ports]} {
    set_driving_cell_ports {*}[lrange $args 0 end-1] $ports
  }
}
read_tree_timing func $spef $view
rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell

# With both corners loaded, the model of either gets the worst of the two.
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 622 "the $view model needs a session with its own corner alone"
}

report_wns -max
report_worst_slack -min

# A model can name only its own ports as clocks. axi_clk starts on the clock
# gate outputs, so its arcs would be dropped, and axi_aclk on the output port
# would get an arc from itself. We therefore write the model with every flop
# on core_clk, then move the AXI arcs to axi_aclk by the arrival of its rising
# edge at the port, measured here with the port load of the constraints and
# without derating, as the model itself is made. OpenSTA warns on a timing
# group from an output port (STA-1212) but times it, so a chip that makes
# axi_aclk a generated clock on this pin times the AXI ports as we do.
delete_generated_clock [get_clocks {axi_aclk axi_clk}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_checks -to [get_ports axi_rdata[0]] -unconstrained
report_checks -to [get_ports axi_aclk] -unconstrained

set forward_pin [sta::get_port_pin [get_ports axi_aclk]]
set forward ""
set paths [[lindex [$forward_pin vertices] 0] path_iterator rise max]
while {[$paths has_next]} {
  set path [$paths next]
  if {[regexp { core_clk \^ \(clock prop\)} [$path tag]]} {
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$forward eq "" || $arrival > $forward} { set forward $arrival }
  }
}
$paths finish
if {$forward eq ""} {
  utl::error FLW 623 "core_clk does not reach the port axi_aclk"
}
utl::info FLW 624 "axi_aclk rises [format %.3f $forward] ns after core_clk at the ports"

set core_model $views_dir/sca_$view.core_clk.lib
write_timing_model -library_name sca_$view -cell_name sca $core_model

# Setup rises by the forwarding delay, hold and clock to output fall by it,
# and transition tables stay. The clock arcs of axi_aclk keep only the edge
# that causes each transition (a rise after a rise of core_clk, a fall after
# a fall); the model also pairs each edge with the other transition, at a
# negative delay that a chip's generated clock would take as its latency.
set shift [dict create setup_rising $forward hold_rising [expr {-$forward}] rising_edge [expr {-$forward}]]
set foreign [dict create rising_edge {cell_fall fall_transition} falling_edge {cell_rise rise_transition}]
set source [open $core_model]
set target [open $views_dir/sca_$view.lib w]
set pin ""
set type ""
set table ""
set skip 0
set moved 0
while {[gets $source line] >= 0} {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} { set skip 0 }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {[axi_data_port $pin]} {
      if {![dict exists $shift $type]} {
        utl::error FLW 625 "$pin has a $type arc, which is not moved to axi_aclk"
      }
      set offset [dict get $shift $type]
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    if {$pin eq "axi_aclk" && [dict exists $foreign $type] && $table in [dict get $foreign $type]} {
      set skip 1
      continue
    }
  } elseif {[axi_data_port $pin]} {
    if {[regexp {^(\s*related_pin : )"([^"]+)";} $line -> head clock]} {
      if {$clock ne "core_clk"} {
        utl::error FLW 626 "$pin has an arc from $clock"
      }
      set line "$head\"axi_aclk\";"
      incr moved
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]
              && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
      set moved_numbers {}
      foreach number [split $numbers ,] {
        lappend moved_numbers [format %.5f [expr {[string trim $number] + $offset}]]
      }
      set line "$head[join $moved_numbers ,]$tail"
    }
  }
  puts $target $line
}
close $source
close $target
file delete $core_model
if {!$moved} {
  utl::error FLW 627 "no AXI arc was moved to axi_aclk"
}
utl::info FLW 628 "sca_$view.lib: $moved AXI arcs moved to axi_aclk"
