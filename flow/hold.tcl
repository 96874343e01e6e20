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

# A hold buffer that the fast corner put ahead of a shared net, for the
# scan data input among its loads, also delays the functional loads; on
# build flow12 one such sg13g2_dlygate4sd3_1 (0.67 ns at slow) on an IFFT
# round counter made the turn sums miss setup by 0.29 ns. Where the slow
# corner's setup slack through a hold buffer is negative and scan data
# inputs lie below it (through buffers only), the buffer leaves the shared
# net and a copy of it goes in front of each of those scan data inputs.
# Hold on the functional loads is repaired again after routing.
proc scan_data_below {net} {
  set pins {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend pins $iterm
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $pins
}

proc hold_buffers_to_scan_branch {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  set work {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[get_property [get_pins [inst_name $inst]/X] slack_max] >= 0.0} continue
    set pins [scan_data_below [$output getNet]]
    if {[llength $pins]} { lappend work $inst $pins }
  }
  set added 0
  foreach {inst pins} $work {
    set master [$inst getMaster]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    foreach pin $pins {
      set net [$pin getNet]
      set buffer [odb::dbInst_create $block $master scan_hold_$added]
      set next [odb::dbNet_create $block scan_hold_net_$added]
      incr added
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $next
      $pin disconnect
      $pin connect $next
      lassign [$pin getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 423 "hold buffers moved to the scan branch [expr {[llength $work] / 2}], scan data delays $added"
  estimate_parasitics -placement
}
if {$corner eq "slow"} {
  hold_buffers_to_scan_branch
}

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
