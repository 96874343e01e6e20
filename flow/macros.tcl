# SRAM strips along the north edge, their channels and corridors

source [file dirname [file normalize [info script]]]/open.tcl
open_stage $build_dir/2_3_pins.odb $::env(FLOW_MODE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Order from west to east: the deskew store (the single-port SRAMs) by bin,
# then the synthesis and the analysis history, each by its index in the RTL.
proc strip_key {inst} {
  set name [inst_name $inst]
  set bank [string match *_1P_* [[$inst getMaster] getName]]
  set unit 2
  foreach {order pattern} {0 *synth* 1 *analysis*} {
    if {[string match $pattern $name]} { set unit $order }
  }
  regexp {\[(\d+)\]} $name -> index
  return [format "%d %d %03d %s" [expr {1 - $bank}] $unit $index $name]
}
set strips {}
foreach inst [macro_insts] {
  lappend strips [list [strip_key $inst] $inst]
}
set strips [lmap entry [lsort -index 0 $strips] { lindex $entry 1 }]
if {[llength $strips] % 2} {
  utl::error FLW 201 "[llength $strips] SRAMs cannot stand in facing pairs"
}

# Turned upright, each SRAM has its pin edge on the east (R90) or, mirrored,
# on the west (MXR90), so that the two of a pair face each other across
# their channel. Pairs stand back to back across a corridor.
set channel 100.0
set corridor 20.0
set strips_width [expr {([llength $strips] / 2) * $channel + ([llength $strips] / 2 - 1) * $corridor}]
foreach inst $strips {
  set strips_width [expr {$strips_width + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
set column [expr {($core_right - $core_left - $strips_width) / 2}]
set row_height 3.78
set site_width 0.48

set x [expr {$core_left + $site_width * round($column / $site_width)}]
set pairs {}
foreach {west east} $strips {
  set left $x
  set bottom $core_top
  foreach inst [list $west $east] orientation {R90 MXR90} {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getHeight]]
    set height [ord::dbu_to_microns [$master getWidth]]
    set y [expr {$core_bottom + $row_height * floor(($core_top - $core_bottom - $height) / $row_height)}]
    # place_macro checks the core bounds with the unturned size, so the
    # database places them.
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set bottom [expr {min($bottom, $y)}]
    set x [expr {$x + $width}]
    if {$orientation eq "R90"} {
      set channel_left $x
      set x [expr {$x + $channel}]
    }
  }
  lappend pairs [dict create west $west east $east left $left right $x bottom $bottom channel $channel_left]
  set x [expr {$x + $corridor}]
}

# No rows under the SRAMs. The SRAMs' own NWell comes to 0.2 um inside
# their edge, so with a 2 um halo the NWell of a cell at a row's end stood
# 1.7 um from it, under the 1.8 um of PWell that NW.b1 asks between wells of
# different nets. The east-west halo is 3 um.
cut_rows -halo_width_x 3.0 -halo_width_y 2.0

proc microns_to_dbu {box} {
  lmap value $box { ord::microns_to_dbu $value }
}

# Read data is captured next to its DOUT pins, and write registers that
# feed nothing but SRAM pins (the store macros' data and mask copies) stand
# next to their DIN and BM pins. Each such flop
# goes in the row beside the mean height of its pins, at the end of the row
# against the SRAM, and stays there. A soft blockage then keeps all other
# logic out of the channel, and only buffers from repair and hold fixing
# may follow.
proc feeds_macros_only {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock]} continue
    if {![string match sg13g2_inv_* [[$cell getMaster] getName]]} { return 0 }
    foreach next [[[$cell findITerm Y] getNet] getITerms] {
      if {[$next isInputSignal] && ![[[$next getInst] getMaster] isBlock]} { return 0 }
    }
  }
  return 1
}

proc channel_flops {inst} {
  set heights {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set y [lindex [$iterm getAvgXY] 2]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![string match sg13g2_*dfrbp* [[$cell getMaster] getName]]} continue
      set other_pin [[$other getMTerm] getName]
      if {([string match *_DOUT* $pin] && $other_pin eq "D") ||
          ([regexp {^[AB]_(DIN|BM)\[} $pin] && [$other isOutputSignal] && [feeds_macros_only $cell])} {
        dict lappend heights $cell $y
      }
    }
  }
  set flops {}
  dict for {cell ys} $heights {
    lappend flops [list [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $cell]
  }
  return [lsort -integer -index 0 $flops]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

set row_dbu [ord::microns_to_dbu $row_height]
set core_bottom_dbu [ord::microns_to_dbu $core_bottom]
foreach pair $pairs {
  foreach inst [list [dict get $pair west] [dict get $pair east]] side {west east} {
    set used {}
    set placed 0
    foreach entry [channel_flops $inst] {
      lassign $entry pin_y flop
      set width [[$flop getMaster] getWidth]

      # The row beside the pins, or the nearest one with room on this
      # macro's half of the channel. Flops in one row stand two sites apart
      # for the placement padding.
      set base [expr {$core_bottom_dbu + $row_dbu * (($pin_y - $core_bottom_dbu) / $row_dbu)}]
      set row NULL
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set y [expr {$base + $step * $row_dbu}]
        set candidate [row_at [ord::microns_to_dbu [expr {[dict get $pair channel] + $channel / 2}]] $y]
        if {$candidate eq "NULL"} continue
        set offset [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
        if {2 * ($offset + $width) <= [[$candidate getBBox] dx]} {
          set row $candidate
          break
        }
      }
      if {$row eq "NULL"} {
        utl::error FLW 204 "no row beside [inst_name $inst] for [inst_name $flop]"
      }
      set row_box [$row getBBox]
      if {$side eq "west"} {
        set x [expr {[$row_box xMin] + $offset}]
      } else {
        set x [expr {[$row_box xMax] - $offset - $width}]
      }
      dict set used $y [expr {$offset + $width + [ord::microns_to_dbu [expr {2 * $site_width}]]}]
      $flop setOrient [$row getOrient]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr placed
    }
    utl::info FLW 202 "[inst_name $inst]: $placed capture and write flops beside its pins"
  }
  set box [list [dict get $pair channel] [dict get $pair bottom] [expr {[dict get $pair channel] + $channel}] $core_top]
  set blockage [odb::dbBlockage_create $block {*}[microns_to_dbu $box]]
  $blockage setSoft
}

# Corridors between pairs stay free for north-south routing. Their rows go
# too, down to the fragments left in the halo under the SRAMs, since no
# TopMetal1 strap need fall on a corridor to feed them.
foreach pair [lrange $pairs 0 end-1] next [lrange $pairs 1 end] {
  set bottom [expr {max([dict get $pair bottom], [dict get $next bottom])}]
  set box [microns_to_dbu [list [dict get $pair right] $bottom [dict get $next left] $core_top]]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [lindex $box 0] && [$row_box xMax] <= [lindex $box 2]} {
      odb::dbRow_destroy $row
    }
  }
}

foreach inst $strips {
  set box [$inst getBBox]
  utl::info FLW 203 [format "%-40s %-6s %8.2f %8.2f %8.2f %8.2f" [inst_name $inst] [$inst getOrient] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
}

write_db $build_dir/2_4_macros.odb
