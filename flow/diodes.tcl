# Antenna diodes at the SRAM edges
#
# The router's antenna check reads an SRAM pin's gate area and the Metal2
# area that its LEF gives, not the macro's own wiring as the GDS holds it,
# where the kit's limit is judged. Each SRAM input, and
# each cell input that an SRAM output drives, therefore has an
# sg13g2_antennanp of its own on its net, set beside the pin, so that the
# diode joins the gate through the short wire to the pin on the lower
# metals rather than through whatever layer the long route takes.

set edge_diode_master sg13g2_antennanp
# A diode farther from its pin than this is not beside it. The SRAM pins
# stand closer together along the macro edge than a diode is wide, so the
# diodes of one row's pins queue out into the channel: on the placed
# database of build r17 the farthest stood 27.1 um from its pin.
set edge_diode_reach 30.0

# Pins that need a diode beside them: SRAM signal inputs, and the inputs of
# the cells that an SRAM output drives.
proc edge_diode_pins {} {
  global edge_diode_master
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $edge_diode_master} continue
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Distance in microns from a pin to the nearest diode on its net, or -1
# when the net has none.
proc edge_diode_distance {iterm} {
  global edge_diode_master
  lassign [iterm_point $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne $edge_diode_master} continue
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# Diodes for the pins that have none within reach, each set down at its pin
# (outside the macro, for an SRAM pin) for the detailed placer to legalise.
# The caller connects the supplies and legalises.
proc place_edge_diodes {} {
  global edge_diode_master edge_diode_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $edge_diode_master]
  if {$master eq "NULL"} { utl::error FLW 901 "no master $edge_diode_master" }
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set pins [edge_diode_pins]
  set index 0
  set added 0
  foreach iterm $pins {
    set distance [edge_diode_distance $iterm]
    if {$distance >= 0 && $distance <= $edge_diode_reach} continue
    lassign [iterm_point $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # SRAM pins lie on the macro's east or west edge (flow/macros.tcl).
      set box [$inst getBBox]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $width}]
      } else {
        set x [$box xMax]
      }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
    while {[$block findInst edge_diode_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master edge_diode_$index]
    # The SRAM read data nets are marked do-not-touch against repair.
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 902 "SRAM edge pins [llength $pins], diodes added $added"
  return $added
}
