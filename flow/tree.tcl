# Session setup for the stages after the clock tree

# Reports may run two at a time on half the threads.
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# One corner alone. With both in one session, a generated clock's latency
# mixes them (slow data against a fast strobe), which shows hold misses on
# the AXI and TDR paths that a session per corner does not.
proc read_corner {corner} {
  global platform_dir sram_dir
  set views [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  } $corner]
  define_corners $corner
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[lindex $views 0].lib
  foreach master [macro_masters] {
    read_liberty -corner $corner $sram_dir/lib/${master}_[lindex $views 1].lib
  }
}

# Parasitics of the placement, or of one file a corner
proc load_parasitics {spef corners} {
  if {$spef eq ""} {
    estimate_parasitics -placement
  } elseif {[file exists ${spef}_slow.spef]} {
    foreach corner $corners { read_spef -corner $corner ${spef}_$corner.spef }
  } else {
    foreach corner $corners { read_spef -corner $corner $spef.spef }
  }
}

# Port budgets count from the registers' mean clock arrival. The constraints
# are therefore read a second time with the tree marked as built, once
# parasitics are there to time it, and the parasitics again after that
# because a later set_load is timed wrongly until they are.
proc open_tree_stage {odb mode {spef ""} {corners {slow fast}}} {
  read_db $odb
  read_tree_timing $mode $spef $corners
}

proc read_tree_timing {mode {spef ""} {corners {slow fast}}} {
  global platform_dir
  if {[llength $corners] == 1} {
    read_corner $corners
  } else {
    read_corners
  }
  read_mode $mode
  source $platform_dir/setRC.tcl
  load_parasitics $spef $corners
  set ::clock_tree_built 1
  read_mode $mode
  set_propagated_clock [all_clocks]
  load_parasitics $spef $corners
}

# Slack and cell count of a stage, for its log and the run table
proc report_stage {name} {
  report_design_area
  report_wns -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  utl::info FLW 410 "$name cells [llength [[ord::get_db_block] getInsts]]"
}
