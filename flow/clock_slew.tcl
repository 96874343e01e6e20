# Clock-pin slew after the tree. The builder leaves a few upper-level nets
# of sparse gated branches, and the trunk that carries the root-gate enable
# registers, on wires of 400 to 700 um, whose far pins saw up to 390 ps at
# slow (build flow11), against the 150 ps at typical that sign-off allows.
# Each group of far loads on such a net gets a buffer of its own beside it,
# or halfway to it where it lies far off. Tree buffers' inputs count at
# twice the limit, since their output slew follows their input's.

# Clock pins of registers, gates and SRAMs: every load of a clock net but
# the tree's own buffers, whose inputs sign-off does not hold to the limit
proc clock_sink {iterm} {
  return [expr {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]}]
}

# Slew of a load pin at the loaded corner, in ps
proc clock_load_slew {iterm} {
  set name [inst_name [$iterm getInst]]/[[$iterm getMTerm] getName]
  return [expr {[get_property [get_pins $name] slew_max] * 1e3}]
}

proc iterm_xy {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc xy_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Where a net is driven from: its driving pin, or the port that drives it
proc net_source_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [iterm_xy $iterm] }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return {}
}

# One round over every clock net. Loads over the limit are taken farthest
# from the driver or port first; each takes with it the other loads of the net
# within the radius, at most eight, and a sg13g2_buf_8 at their centre
# drives them. Where that group is the whole net, the buffer is a repeater
# at the net's far end. Returns the number of buffers added.
proc repair_clock_slew {limit_ps radius_um prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set loads {}
    set over {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set limit [expr {[clock_sink $iterm] ? $limit_ps : 2 * $limit_ps}]
      if {[clock_load_slew $iterm] > $limit} { lappend over $iterm }
    }
    if {![llength $over]} continue
    set source [net_source_xy $net]
    if {![llength $source]} continue
    lappend work $net $source $loads $over
  }

  set added 0
  foreach {net source loads over} $work {
    set ranked [lmap load $over { list [xy_distance $source [iterm_xy $load]] $load }]
    set over [lmap entry [lsort -real -decreasing -index 0 $ranked] { lindex $entry 1 }]
    set taken {}
    foreach seed $over {
      if {$seed in $taken} continue
      set group [list $seed]
      foreach load $loads {
        if {$load eq $seed || $load in $taken || [llength $group] >= 8} continue
        if {[xy_distance [iterm_xy $seed] [iterm_xy $load]] <= $radius_um} { lappend group $load }
      }
      lappend taken {*}$group
      set sx 0
      set sy 0
      foreach load $group {
        lassign [$load getAvgXY] found x y
        incr sx $x
        incr sy $y
      }
      # A group far from the driver gets its buffer halfway, so that both
      # halves of the wire are short; a later round treats the far half.
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      lassign $source dx dy
      if {[xy_distance $source [list $cx $cy]] > 2 * $radius_um} {
        set cx [expr {($cx + $dx) / 2}]
        set cy [expr {($cy + $dy) / 2}]
      }
      set index [incr ::clock_slew_index]
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      set next [odb::dbNet_create $block ${prefix}_net_$index]
      $next setSigType CLOCK
      foreach load $group {
        $load disconnect
        $load connect $next
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $next
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}

# Worst slew and count over the limit, over the clock sinks
proc clock_slew_summary {limit_ps} {
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![clock_sink $iterm]} continue
      set slew [clock_load_slew $iterm]
      if {$slew > $limit_ps} { incr count }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [inst_name [$iterm getInst]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [list $worst $worst_pin $count]
}
set ::clock_slew_index 0
