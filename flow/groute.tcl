# Global route trial for congestion

source [file dirname [file normalize [info script]]]/open.tcl
open_stage $build_dir/3_place.odb $::env(FLOW_MODE)

# Metal2 and Metal3 carry most pin access, so they keep the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/4_groute.congestion.rpt

# Congestion of every channel and corridor, from the gcell map under its
# soft blockage. The map is kept only inside the (offscreen) GUI.
set heatmap $build_dir/4_groute.congestion.csv
gui::show "gui::dump_heatmap Routing $heatmap" false
set stream [open $heatmap]
gets $stream
set gcells {}
while {[gets $stream line] >= 0} {
  lappend gcells [lrange [split $line ,] 0 4]
}
close $stream

set report [open $build_dir/4_groute.channels.rpt w]
puts $report [format "%-28s %9s %9s" "soft blockage (um)" "mean %" "worst %"]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} continue
  set box [lmap value [list [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]] {
    ord::dbu_to_microns $value
  }]
  set sum 0.0
  set count 0
  set worst 0.0
  foreach gcell $gcells {
    lassign $gcell x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3]} continue
    set sum [expr {$sum + $value}]
    set worst [expr {max($worst, $value)}]
    incr count
  }
  puts $report [format "%6.0f..%-6.0f %6.0f..%-6.0f %9.1f %9.1f" \
    [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3] \
    [expr {$count ? $sum / $count : 0.0}] $worst]
}
close $report
puts [exec cat $build_dir/4_groute.channels.rpt]

# Parasitics from the routes, one file a corner, for timing each mode in a
# session of its own
estimate_parasitics -global_routing -spef_file $build_dir/4_groute.spef
report_wns -max
report_tns -max

write_db $build_dir/4_groute.odb
