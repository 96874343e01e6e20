# Timing of one database in one mode, slow corner for setup, both for hold,
# with the parasitics of its global routes where the stage wrote them

source [file dirname [file normalize [info script]]]/open.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
open_stage $build_dir/$stage.odb $mode
if {[file exists $build_dir/${stage}_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set report $build_dir/$stage.$mode.timing.rpt
check_setup -verbose > $report
puts [exec cat $report]
report_wns -max >> $report
report_tns -max >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
