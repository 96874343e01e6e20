# Hold repair at one corner, in a session of its own

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/open.tcl
source $flow_dir/tree.tcl
source $flow_dir/repair.tcl
source $flow_dir/reset_tree.tcl

# The fast corner goes first, in the functional mode and then in shift,
# where the groups clock one edge apart. The slow corner follows on that
# result in scan capture, which times the core as the functional mode does
# and adds the AXI logic at the core clock and the test-mode reset bypass.
set stage $::env(FLOW_STAGE)
lassign [dict get {
  4_hold_fast  {fast func 4_cts}
  4_hold_shift {fast shift 4_hold_fast}
  4_hold       {slow capture 4_hold_shift}
} $stage] corner mode input
open_tree_stage $build_dir/$input.odb $mode "" $corner

# A hold buffer on rst_n ahead of its branch to the synchroniser would also
# delay the test-mode bypass that feeds every reset pin, and cost them all
# 0.7 ns of recovery in capture. Those nets stay untouched here, so that
# the repair works on the synchroniser's own branch.
set block [ord::get_db_block]
set reset_nets [list [[$block findBTerm rst_n] getNet]]
foreach iterm [[lindex $reset_nets 0] getITerms] {
  if {[$iterm isInputSignal]} { lappend reset_nets [[[$iterm getInst] findITerm X] getNet] }
}
lappend reset_nets {*}[reset_tree_nets [reset_tree_root]]
foreach net $reset_nets { $net setDoNotTouch 1 }
report_stage "$mode mode, $corner corner, before hold repair"

repair_timing -hold -hold_margin 0.05 -match_cell_footprint

# Hold buffers can push a tight path over at the slow corner. The setup
# repair here must not take out the buffers that the fast corner needed.
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -match_cell_footprint
  set chained [rebuffer_chains 3]
  utl::info FLW 421 "buffers in rebuffer chains [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -match_cell_footprint
    set chained [rebuffer_chains 3]
    utl::info FLW 422 "buffers in rebuffer chains after repair [llength $chained]"
    if {[llength $chained]} {
      remove_buffers {*}$chained
    }
  }
}
detailed_placement
check_placement -verbose

foreach net $reset_nets { $net setDoNotTouch 0 }

estimate_parasitics -placement
report_stage "$mode mode, $corner corner, after hold repair"
write_db $build_dir/$stage.odb
