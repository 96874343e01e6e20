# Scan groups, clock gate copies and chains on the globally placed block

source [file dirname [file normalize [info script]]]/open.tcl
open_stage $build_dir/3_gplace.odb $::env(FLOW_MODE)

set db [ord::get_db]
set block [ord::get_db_block]
set gate_master sg13g2_slgcp_1

proc find_insts {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [inst_name $inst]]} { lappend insts $inst }
  }
  return $insts
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend iterms $iterm }
  }
  return $iterms
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A port's net inside its input buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  set load [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
    return [output_net $load]
  }
  return $net
}

# Synchronisers off the chains
# scan_replace gave the synchronisers outside u_clkrst their scan twins. Each
# stage goes back to its plain twin, so that a chain can neither pass through
# a synchroniser nor end on its first stage.
proc plain_twin {inst} {
  set name [$inst getName]
  set master [[ord::get_db] findMaster [regsub {^sg13g2_s} [[$inst getMaster] getName] sg13g2_]]
  set twin [odb::dbInst_create [ord::get_db_block] $master ${name}_plain]
  foreach iterm [signal_iterms $inst] {
    set pin [$twin findITerm [[$iterm getMTerm] getName]]
    if {$pin ne "NULL"} { $pin connect [$iterm getNet] }
  }
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

set sync_stages {}
foreach first [find_insts */stage1_q*] {
  if {[$first findITerm CLK] eq "NULL"} continue
  lappend sync_stages $first
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { lappend sync_stages [$iterm getInst] }
  }
}
set sync_names {}
foreach inst $sync_stages {
  lappend sync_names [inst_name $inst]
  if {[is_scan_flop $inst]} { plain_twin $inst }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { lappend scan_flops $inst }
}

# Group clocks
foreach gate [find_insts u_clkrst/u_group_gate_*/u_cell] {
  regexp {u_group_gate_(\d+)} [inst_name $gate] -> group
  set group_of_gate($gate) $group
  set group_clock($group) [output_net $gate]
  set group_enable($group) [[$gate findITerm GATE] getNet]
}
set groups [array size group_clock]
set chains [llength [get_ports scan_in*]]
set chains_per_group [expr {$chains / $groups}]

# The AXI gate belongs to the group whose enable it takes in shift, found in
# the fan-in of its own enable.
proc enable_group {gate} {
  global group_enable
  set nets [list [[$gate findITerm GATE] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set inputs {}
    foreach net $nets {
      foreach group [array names group_enable] {
        if {$group_enable($group) eq $net} { return $group }
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      foreach iterm [signal_iterms $driver] {
        if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
      }
    }
    set nets $inputs
  }
  utl::error FLW 351 "no group enable reaches [inst_name $gate]"
}

set axi_gate [find_insts u_clkrst/u_axi_gate/u_cell]
set axi_group [enable_group $axi_gate]
set test_mode [port_net test_mode]

# Groups in stripes
# The stripes hold equal numbers of scan flops, and the groups take them in
# turn from west to east, so that every shift edge draws its current from the
# whole width of the die.
set stripes_per_group 4
set stripes [expr {$groups * $stripes_per_group}]
set by_x [lsort -integer -index 1 [lmap inst $scan_flops { list $inst {*}[center $inst] }]]
set rank 0
foreach entry $by_x {
  set stripe [expr {$rank * $stripes / [llength $by_x]}]
  set group [expr {$stripe % $groups}]
  lappend members($group) $entry
  set flop_group([lindex $entry 0]) $group
  lappend stripe_x($stripe) [lindex $entry 1]
  incr rank
}

# Clock cells for each group
# A flop that changes group keeps the kind of clock it had. A group gate is
# replaced by the new group's gate. Any other cell on its clock path (a
# functional gate, the AXI gate, the TDR clock mux) serves the first group
# that asks for it and is copied for each further group, its copy fed from
# that group's clock.
proc clock_pin {inst} {
  global gate_master
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} { return $clock }
  foreach iterm [signal_iterms $inst] {
    set driver [net_driver [$iterm getNet]]
    if {[$iterm isInputSignal] && $driver ne "NULL" && [[$driver getMaster] getName] eq $gate_master} {
      return $iterm
    }
  }
  utl::error FLW 352 "no clock input on [inst_name $inst]"
}

proc copy_cell {inst group} {
  global copies axi_gate
  if {$inst eq $axi_gate} {
    dict incr copies "AXI gate"
  } elseif {[$inst findITerm CLK] eq "NULL"} {
    dict incr copies "TDR clock mux"
  } else {
    dict incr copies "functional gates"
  }
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_group$group"]
  foreach iterm [signal_iterms $inst] {
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    set driver [net_driver [$iterm getNet]]
    if {[$iterm isOutputSignal]} {
      $pin connect [odb::dbNet_create $block "[$inst getName]_group${group}_out"]
    } elseif {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      # Ties, one a load, as in the floorplan stage
      set tie [odb::dbInst_create $block [$driver getMaster] "[$copy getName]_tie"]
      set net [odb::dbNet_create $block "[$copy getName]_[[$iterm getMTerm] getName]_tie"]
      foreach tie_pin [$tie getITerms] {
        if {[$tie_pin isOutputSignal]} { $tie_pin connect $net }
      }
      $pin connect $net
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
    } else {
      $pin connect [$iterm getNet]
    }
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

proc group_clock_net {net group} {
  global group_of_gate group_clock group_enable axi_gate axi_group test_mode
  global cell_for source_net clock_cells
  set cell [net_driver $net]
  if {$cell eq "NULL"} {
    utl::error FLW 353 "[$net getName] reaches a scan flop without a group gate"
  }
  if {[info exists group_of_gate($cell)]} { return $group_clock($group) }
  if {[info exists cell_for($cell)]} { set cell $cell_for($cell) }
  if {[info exists cell_for($cell,$group)]} { return [output_net $cell_for($cell,$group)] }

  if {$cell eq $axi_gate} {
    if {$group == $axi_group} {
      set cell_for($cell,$group) $cell
      return $net
    }
    set copy [copy_cell $cell $group]
    set enable [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_mux2_1] \
      "[$cell getName]_enable_group$group"]
    [$enable findITerm A0] connect [[$cell findITerm GATE] getNet]
    [$enable findITerm A1] connect $group_enable($group)
    [$enable findITerm S] connect $test_mode
    set enable_net [odb::dbNet_create [ord::get_db_block] "[$enable getName]_out"]
    [$enable findITerm X] connect $enable_net
    [$copy findITerm GATE] connect $enable_net
    $enable setLocation {*}[$cell getLocation]
    $enable setPlacementStatus PLACED
  } else {
    if {![info exists source_net($cell)]} {
      set pin [clock_pin $cell]
      set source_net($cell) [list [[$pin getMTerm] getName] [$pin getNet]]
      set copy $cell
    } else {
      set copy [copy_cell $cell $group]
    }
    lassign $source_net($cell) pin source
    [$copy findITerm $pin] connect [group_clock_net $source $group]
  }
  set cell_for($cell,$group) $copy
  set cell_for($copy) $cell
  lappend clock_cells $copy
  return [output_net $copy]
}

set clock_cells {}
set copies {}
foreach inst $scan_flops {
  set clock [$inst findITerm CLK]
  $clock connect [group_clock_net [$clock getNet] $flop_group($inst)]
}

# Each clock cell stands at the centre of what it drives.
foreach cell [lsort -unique $clock_cells] {
  set loads {}
  foreach iterm [[output_net $cell] getITerms] {
    if {[$iterm getInst] ne $cell} { lappend loads [center [$iterm getInst]] }
  }
  if {![llength $loads]} continue
  set x [tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]]
  set y [tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]]
  place_at $cell [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Chains
# A group's flops are cut into bands from south to north, one chain a band.
# Each chain runs west to east through its group's stripes in columns, up
# one column and down the next.
set column [ord::microns_to_dbu 20.0]
set chain_cells {}
for {set group 0} {$group < $groups} {incr group} {
  set by_y [lsort -integer -index 2 $members($group)]
  set count [llength $by_y]
  for {set band 0} {$band < $chains_per_group} {incr band} {
    set cells [lrange $by_y [expr {$band * $count / $chains_per_group}] \
      [expr {($band + 1) * $count / $chains_per_group - 1}]]
    set keyed {}
    foreach entry $cells {
      lassign $entry inst x y
      set lane [expr {$x / $column}]
      lappend keyed [list $lane [expr {$lane % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend chain_cells [list $group [lmap entry $keyed { lindex $entry 2 }]]
  }
}

# Scan ports and links
# The tie that held each scan output low goes. Each link runs from a flop's Q
# to the next flop's SCD.
set chain 0
foreach entry $chain_cells {
  lassign $entry group cells
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tie [net_driver $scan_out]
  if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
  }
  set previous $scan_in
  foreach inst $cells {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_$chain\_output"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  incr chain
}

# Scan pins
# Each scan pin goes to the free Metal3 track nearest its chain's end, at
# least 2 um from every other pin on its edge. The pin placer is not used
# here, since it would move the pins of every other port as well.
set die [$block getDieArea]
set tracks [[$block findTrackGrid [[$db getTech] findLayer Metal3]] getGridY]
set taken(west) {}
set taken(east) {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    if {[$box xMin] == [$die xMin]} { lappend taken(west) $y }
    if {[$box xMax] == [$die xMax]} { lappend taken(east) $y }
  }
}

proc free_track {edge y} {
  global taken
  foreach other $taken($edge) {
    if {abs($other - $y) < [ord::microns_to_dbu 2.0]} { return 0 }
  }
  return 1
}

proc place_scan_pin {name edge target} {
  global tracks taken block die
  set nearest 0
  set index 0
  foreach y $tracks {
    if {abs($y - $target) < abs([lindex $tracks $nearest] - $target)} { set nearest $index }
    incr index
  }
  set found ""
  for {set step 0} {$step < [llength $tracks] && $found eq ""} {incr step} {
    foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      set y [lindex $tracks $index]
      if {$y ne "" && $index >= 0 && [free_track $edge $y]} {
        set found $y
        break
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 354 "no free track for $name"
  }
  lappend taken($edge) $found
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $name -layer Metal3 -force_to_die_boundary \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $found]] \
    -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
}

set chain 0
foreach entry $chain_cells {
  set cells [lindex $entry 1]
  place_scan_pin "scan_in\[$chain\]" west [lindex [center [lindex $cells 0]] 1]
  place_scan_pin "scan_out\[$chain\]" east [lindex [center [lindex $cells end]] 1]
  incr chain
}

# Port buffers, as the other ports got them at global placement
foreach port [get_ports scan_in*] {
  set name [get_property $port name]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
    -buffer_name [regsub -all {\W} $name _]input -net_name [regsub -all {\W} $name _]buffered
}
set core [$block getCoreArea]
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_property $port name]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  place_at [net_driver [$bterm getNet]] $x $y
}
global_connect

# Slew, capacitance and fanout of the new links and enables
# Repair can size up a read capture flop, which then no longer fits the spot
# where the macro stage fixed it. Such a flop is freed for the detailed
# placer, which moves it no further than its row needs.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} { lappend fixed $inst [$inst getMaster] }
}
estimate_parasitics -placement
repair_design -match_cell_footprint
set freed {}
foreach {inst master} $fixed {
  if {[$inst getMaster] ne $master} {
    $inst setPlacementStatus PLACED
    lappend freed [inst_name $inst]
  }
}

# Chain description, in shift order from each scan input
set stream [open $build_dir/sca.chains w]
puts $stream "# Scan chains of sca, generated by flow/stitch.tcl"
set chain 0
foreach entry $chain_cells {
  lassign $entry group cells
  puts $stream "chain $chain group $group in scan_in\[$chain\] out scan_out\[$chain\] length [llength $cells]"
  foreach inst $cells {
    puts $stream "  [inst_name $inst]"
  }
  incr chain
}
close $stream

# Report
set total [llength $scan_flops]
set lengths [lmap entry $chain_cells { llength [lindex $entry 1] }]
set mean [expr {double($total) / $chains}]
set wire 0
foreach entry $chain_cells {
  set previous {}
  foreach inst [lindex $entry 1] {
    set here [center $inst]
    if {[llength $previous]} {
      incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
}
set report [open $build_dir/3_stitch.rpt w]
puts $report "scan flops on chains       $total"
puts $report "synchroniser stages off    [llength $sync_names]"
foreach name $sync_names {
  puts $report "  $name"
}
for {set group 0} {$group < $groups} {incr group} {
  puts $report [format "group %d                    %d (%.2f%%)" $group [llength $members($group)] \
    [expr {100.0 * [llength $members($group)] / $total}]]
}
puts $report [format "chain length               %d to %d, mean %.2f, %.2f%% from the mean at most" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean \
  [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]]
dict for {kind count} $copies {
  puts $report [format "copies of %-16s %d" $kind $count]
}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  puts $report [format "stripe %2d, group %d          x %7.1f to %7.1f um" $stripe [expr {$stripe % $groups}] \
    [ord::dbu_to_microns [lindex $stripe_x($stripe) 0]] [ord::dbu_to_microns [lindex $stripe_x($stripe) end]]]
}
puts $report "fixed cells resized, freed  [llength $freed] [join $freed]"
puts $report [format "link length                %.0f um (centre to centre)" [ord::dbu_to_microns $wire]]
close $report
puts [exec cat $build_dir/3_stitch.rpt]

write_db $build_dir/3_stitch.odb
write_verilog $build_dir/3_stitch.v
