# Spread of the core clock's arrivals at the register clock pins of a
# routed stage, in shift at one corner, against their mean: the figure
# that sign-off's port skew holds to 0.5 ns in shift, where every
# register is on a port path. A report, not a check: sign-off judges.
#
#   env WINDOW_DB=build/flow/5_5_eco.odb WINDOW_SPEF=build/flow/5_6_eco.before \
#       WINDOW_CORNER=slow FLOW_BUILD=build/flow FLOW_THREADS=1 \
#       openroad -no_init -threads 1 -exit scripts/clock_window.tcl
#
# WINDOW_SPEF is the path without the _slow.spef or _fast.spef ending.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/open.tcl
source $flow_dir/tree.tcl
source $flow_dir/clock_nets.tcl
foreach name {WINDOW_DB WINDOW_SPEF WINDOW_CORNER} {
  if {![info exists ::env($name)]} { puts "clock window: $name is not set"; exit 1 }
}
set spef_file $::env(WINDOW_SPEF)_$::env(WINDOW_CORNER).spef
foreach file [list $::env(WINDOW_DB) $spef_file] {
  if {![file readable $file]} { puts "clock window: cannot read $file"; exit 1 }
}
open_tree_stage $::env(WINDOW_DB) shift $::env(WINDOW_SPEF) $::env(WINDOW_CORNER)

set rows {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  lappend rows [list [rise_arrival [get_full_name $pin]] [get_full_name $pin]]
}
if {![llength $rows]} { puts "clock window: no register clock pins of core_clk"; exit 1 }
set times [lmap row $rows { lindex $row 0 }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set rows [lsort -real -index 0 $rows]
puts [format "clock window: %d registers, mean %.3f ns, earliest %+.3f, latest %+.3f" \
  [llength $rows] $mean [expr {[lindex $rows 0 0] - $mean}] [expr {[lindex $rows end 0] - $mean}]]
foreach bound {0.30 0.35 0.40 0.45 0.50} {
  set late 0
  set early 0
  foreach time $times {
    if {$time > $mean + $bound} { incr late }
    if {$time < $mean - $bound} { incr early }
  }
  puts [format "clock window: beyond %.2f ns: %d late, %d early" $bound $late $early]
}
foreach row [lrange $rows end-5 end] { puts [format "clock window: late  %+.3f %s" [expr {[lindex $row 0] - $mean}] [lindex $row 1]] }
foreach row [lrange $rows 0 5] { puts [format "clock window: early %+.3f %s" [expr {[lindex $row 0] - $mean}] [lindex $row 1]] }
