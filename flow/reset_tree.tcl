# Reset distribution below the test-mode bypass, built as a clustered tree

# The register reset pins below the bypass multiplexer get a tree of
# buffers by recursive halving: clusters of at most eight pins get a leaf
# buffer at their centre, and each level above drives at most eight
# buffers of the level below, up to one buffer beside the multiplexer. Repair builds a fanout tree that does not
# look at the depth, and in capture the reset recovery counts from the
# mean clock with only the port's 4 ns budget left.
proc reset_tree_root {} {
  set nets [list [[[ord::get_db_block] findBTerm rst_n] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$cell findITerm X] getNet]
      } elseif {[string match sg13g2_mux2_* $master]} {
        return [[$cell findITerm X] getNet]
      }
    }
  }
  utl::error FLW 440 "no test-mode reset multiplexer on rst_n"
}

proc tree_buffers_below {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend buffers $cell
        lappend nets [[$cell findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Points are {x y object}; halves along the longer side until each part
# holds at most the given count.
proc split_points {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 $half-1] $limit] \
    [split_points [lrange $sorted $half end] $limit]]
}

proc build_reset_tree {root} {
  set block [ord::get_db_block]
  lassign [tree_buffers_below $root] buffers sinks
  utl::info FLW 441 "reset tree before: [llength $buffers] buffers, [llength $sinks] pins"
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # Logic inputs that read the reset (clock-gate enables held open during
  # reset, a synchroniser's input) stay off the tree, whose five levels
  # made the enable of the analysis filter's gate miss by 0.45 ns in
  # capture (build flow10). A buffer beside the multiplexer drives them on
  # a net that timing repair may buffer further.
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found root_x root_y }
  }
  set points {}
  set logic {}
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
      lappend logic $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  if {[llength $logic]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] reset_logic_buffer]
    set net [odb::dbNet_create $block reset_logic_net]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 443 "reset logic inputs off the tree: [llength $logic]"
  }
  set level 0
  set count 0
  while {[llength $points] > 1} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]]
    set next {}
    foreach cluster [split_points $points 8] {
      set xs [lmap point $cluster { lindex $point 0 }]
      set ys [lmap point $cluster { lindex $point 1 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set buffer [odb::dbInst_create $block $master reset_tree_${level}_$count]
      set net [odb::dbNet_create $block reset_tree_net_${level}_$count]
      incr count
      [$buffer findITerm X] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set points $next
    incr level
  }
  # The top buffer stands at the multiplexer, which is too weak to drive a
  # wire across the block itself.
  foreach point $points {
    set iterm [lindex $point 2]
    [$iterm getInst] setLocation $root_x $root_y
    $iterm disconnect
    $iterm connect $root
  }
  utl::info FLW 442 "reset tree after: $count buffers in $level levels"
  return $count
}

# Nets of the tree, the multiplexer's output first; the logic inputs' net
# and whatever repair adds below it are left to repair.
proc reset_tree_nets {root} {
  set nets [list $root]
  foreach inst [lindex [tree_buffers_below $root] 0] {
    if {![string match reset_tree_* [$inst getName]]} continue
    lappend nets [[$inst findITerm X] getNet]
  }
  return $nets
}
