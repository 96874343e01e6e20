# Timing of one database in one mode, with the parasitics that its stage
# wrote, if any. Before the tree one session covers both corners, slow for
# setup and both for hold. After it each corner has a session of its own.

source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/tree.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set report $build_dir/$stage.$mode.timing.rpt
if {$::env(TIMING_TREE) ne ""} {
  set spef ""
  if {[llength [glob -nocomplain $build_dir/$stage.spef $build_dir/${stage}_slow.spef]]} {
    set spef $build_dir/$stage
  }
  set corner $::env(TIMING_CORNER)
  open_tree_stage $build_dir/$stage.odb $mode $spef $corner
  set report $build_dir/$stage.$mode.$corner.timing.rpt
} else {
  open_stage $build_dir/$stage.odb $mode
  if {[file exists $build_dir/${stage}_slow.spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

check_setup -verbose > $report
puts [exec cat $report]
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
if {$::env(TIMING_TREE) ne ""} {
  report_tns -min >> $report
  report_clock_latency >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
