# Insertion delay and skew of the built tree, one session a corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/open.tcl
source $flow_dir/tree.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
open_tree_stage $build_dir/$stage.odb $::env(FLOW_MODE) "" $corner
report_wns -max

# Rising arrival at every register clock pin, by clock
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} continue
    dict lappend arrivals $clock [expr {[$path arrival] * 1e9}]
  }
  $paths finish
}

set report [open $build_dir/$stage.clock.$corner.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s %9s %9s" clock registers "min ns" "mean ns" "max ns" "skew ns" "p1-p99 ns"]
dict for {clock times} $arrivals {
  set times [lsort -real $times]
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [lindex $times [expr {int(0.01 * $count)}]]
  set high [lindex $times [expr {int(0.99 * $count)}]]
  puts $report [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $count \
    [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
    [expr {$high - $low}]]
}
close $report
puts [exec cat $build_dir/$stage.clock.$corner.rpt]
