# Last timing ECO stages on the routed block: sizing on the extracted
# wires, then hold, and a last look at each corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/open.tcl
source $flow_dir/tree.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/clock_window.tcl

# The ECO stages before this one time the nets of the buffers they add with
# no wire (EST-0027). On build flow16 the third of them put two
# sg13g2_buf_1 on the scan_en tree, which then drove 140 and 82 fF of
# routed wire at 0.71 ns each, and shift missed by 0.76 ns. Here setup is
# repaired by sizing, which keeps every net's extracted wire, and by clock
# skew at the few registers of the paths that sizing leaves. The fast
# corner repairs hold last, in a session of its own since the divided AXI
# clock mixes the corners' latencies.
#
# The last two stages look once more at each corner on the routed result
# of those before, and leave the database as it is when it is clean. On
# the release rehearsal (flow18's design) sign-off read -0.003 ns in
# front of two multiplier registers after the sizing stage had stopped
# short of zero (RSZ-0062), and the sg13g2_buf_1 that drives
# A_BIST_ADDR[2] of store macros 6 and 7 gave them 0.635 ns against the
# macros' 0.595 ns once its net was routed again. The last
# look at slow repeats the sizing and clock skew of the first, since a
# session with extracted wires times a swapped pin or a new buffer with no
# wire: there 15 pin swaps read +0.053 ns and routed to -0.025 ns.
# Shift gets a look of its own at fast: on build flow19 the sizing stages
# sped up the scan_en tree, and scan_en then reached the shift-phase
# counter 0.083 ns inside its hold time.
set stage $::env(FLOW_STAGE)
lassign [dict get {
  5_6_eco {slow flow 5_5_eco {clocks setup hold}}
  5_7_eco {fast func 5_6_eco {hold}}
  5_8_eco {slow flow 5_7_eco {inputs setup last}}
  5_9_eco {fast func 5_8_eco {hold last}}
  5_10_eco {fast shift 5_9_eco {hold last}}
} $stage] corner mode input repairs

# Extraction in a session of its own, as in the ECO stages before
set ::env(EXTRACT_DB) $build_dir/$input.odb
set ::env(EXTRACT_SPEF) $build_dir/$stage.before.spef
exec openroad -no_init -threads $::env(FLOW_THREADS) -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_db $build_dir/$input.odb
read_tree_timing $mode $build_dir/$stage.before $corner
report_stage "$mode mode, $corner corner, routed"

# Launch registers of the paths still failing whose own inputs have slack
# to give move from their leaf clock buffer to the net that feeds it, when
# that net has room under the fanout limit of 8. On build flow16 the IFFT
# round counter launched 15 of the 18 failing paths from a leaf 0.37 ns
# after their capture registers. The slower slew of the upper net takes
# back most of the leaf's delay, so the gain was 0.01 to 0.04 ns.
proc advance_launch_clocks {} {
  set moved 0
  set starts [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
    if {$iterm ne "NULL"} { dict set starts [$iterm getInst] 1 }
  }
  foreach inst [dict keys $starts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set inputs [get_pins -of_objects [get_cells [inst_name $inst]] -filter "direction == input"]
    set spare [tcl::mathfunc::min {*}[lmap pin $inputs {
      expr {[get_full_name $pin] eq "[inst_name $inst]/CLK" ? 1e9 : [get_property $pin slack_max]}
    }]]
    if {$spare < 0.3} continue

    # A register whose clock net also feeds buffers sits above the leaves
    # already, moved there by an earlier stage, and moves no further: on
    # build f11b the last sizing stage moved the IFFT's round_q[2] a second
    # time, onto a net with a slower slew.
    set leaf NULL
    set above 0
    foreach pin [[$clock getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set leaf [$pin getInst]
      } elseif {[$pin isInputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
        set above 1
      }
    }
    if {$above} continue
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set parent [[$leaf findITerm A] getNet]
    set loads 0
    set driver NULL
    foreach pin [$parent getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } elseif {[$pin isInputSignal]} { incr loads }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || $loads >= 8} continue
    set arrival [rise_arrival [inst_name $driver]/X]
    if {$arrival < $::clock_mean - $::clock_window} {
      utl::info FLW 531 [format "launch register %s stays: its leaf's input net is %.3f ns before the mean" \
        [inst_name $inst] [expr {$::clock_mean - $arrival}]]
      continue
    }

    $clock disconnect
    $clock connect $parent
    utl::info FLW 511 [format "launch register %s moved ahead of %s, %.3f ns spare at its input" \
      [inst_name $inst] [inst_name $leaf] $spare]
    incr moved
  }
  utl::info FLW 512 "launch registers moved ahead of their leaf $moved"
  return $moved
}

# Leaves whose registers capture failing paths, and whose own paths out
# have 0.15 ns to give, get an sg13g2_buf_8 in front of their registers,
# about 0.1 ns later, where that keeps them in the clock window
# (clock_window.tcl), as a launch register's move above does. On build flow16 the IFFT turn registers captured 12
# of the 18 failing paths 0.37 ns before the round counter that launched
# them, with 0.6 to 1.9 ns spare on their own outputs.
set capture_delays 0
proc delay_capture_leaves {} {
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$iterm eq "NULL"} continue
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict set leaves [$clock getNet] 1 }
  }
  set added 0
  foreach net [dict keys $leaves] {
    set loads {}
    set spare 1e9
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm Q] eq "NULL"} { set spare -1 }
      if {$spare < 0} break
      set spare [expr {min($spare, [get_property [get_pins [inst_name $inst]/Q] slack_max])}]
      lappend loads [get_pins [inst_name $inst]/CLK]
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    if {$spare < 0.15 || ![llength $loads]} continue
    set latest [tcl::mathfunc::max {*}[lmap pin $loads { rise_arrival [get_full_name $pin] }]]
    if {$latest + 0.1 > $::clock_mean + $::clock_window} {
      utl::info FLW 532 [format "leaf %s stays: its registers are %.3f ns after the mean" \
        [$net getName] [expr {$latest - $::clock_mean}]]
      continue
    }
    set location [lmap value [list $x $y] { ord::dbu_to_microns [expr {$value / [llength $loads]}] }]
    set name [format "%s_%d" $::stage [incr ::capture_delays]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
      -buffer_name eco_capture_delay_$name -net_name eco_capture_delay_net_$name
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    utl::info FLW 513 [format "leaf %s delayed: %d registers, %.3f ns spare after them" \
      [$net getName] [llength $loads] $spare]
    incr added
  }
  utl::info FLW 514 "capture leaves delayed $added"
  return $added
}

# Clock pins over the bound on the extracted wires. The tree stage bounds
# clock-pin slew on placement estimates (clock_slew.tcl), and on build s13
# the builder had hung a write register of store macro 3's pin channel
# straight on an upper tree net, 385 um from its driver, which the
# estimate passed and the routed wire slewed at 297.7 ps at slow (184.5 at
# fast, against 150 ps at typical in sign-off). Each group of such pins
# within 80 um of each other, read before any edit, gets an sg13g2_buf_8
# of its own: beside them, or halfway to them from the net's driver where
# they lie over 160 um off, so that neither half of the wire is long. Its
# net is a clock net and is routed with the stage's other edits.
proc repair_routed_clock_slew {bound_ps} {
  set block [ord::get_db_block]
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [lrange [$iterm getAvgXY] 1 2] }
    }
    if {![llength $driver]} continue
    set over {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      set pin [get_pins [inst_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] * 1e3 > $bound_ps} { lappend over $iterm }
    }
    while {[llength $over]} {
      lassign [lrange [[lindex $over 0] getAvgXY] 1 2] x0 y0
      set group {}
      set rest {}
      foreach iterm $over {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        if {[llength $group] < 8 && [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] <= 80} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set over $rest
      set worst [tcl::mathfunc::max {*}[lmap iterm $group {
        expr {[get_property [get_pins [inst_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max] * 1e3}
      }]]
      lappend groups [list $net $driver $group $worst]
    }
  }
  set added 0
  foreach entry $groups {
    lassign $entry net driver group worst
    set x 0
    set y 0
    foreach iterm $group {
      lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
      set x [expr {$x + $load_x / double([llength $group])}]
      set y [expr {$y + $load_y / double([llength $group])}]
    }
    lassign $driver driver_x driver_y
    set distance [ord::dbu_to_microns [expr {round(abs($x - $driver_x) + abs($y - $driver_y))}]]
    if {$distance > 160} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    set loads [lmap iterm $group { get_pins [inst_name [$iterm getInst]]/[[$iterm getMTerm] getName] }]
    set name [format "%s_%d" $::stage [incr added]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name eco_clock_slew_$name -net_name eco_clock_slew_net_$name
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    utl::info FLW 527 [format "clock net %s: %d pins up to %.1f ps, %.0f um from the driver, buffered" \
      [$net getName] [llength $group] $worst $distance]
  }
  utl::info FLW 528 "clock-pin groups over $bound_ps ps buffered: $added"
  return $added
}

# Drivers on paths under the margin that sizing cannot make stronger,
# since the kit has one size of them (sg13g2_o21ai_1, xnor2_1, a221oi_1,
# a22oi_1 and others), get an sg13g2_buf_4 beside them that takes over
# their loads when their output slews slower than 0.35 ns. On build flow20
# an sg13g2_o21ai_1 drove 53.6 fF of routed wire at 0.84 ns of slew into
# one buffer, 0.71 ns of the path that missed by 0.055 ns at sign-off,
# and the sizing stage before had nothing left to size (RSZ-0062). The
# session keeps the extracted wire on the driver's net and times the new
# buffer's net with none; once routed, the wire lies behind the buffer,
# so the driver's delay here is the routed one or worse.
proc buffer_single_size_drivers {margin} {
  set sizes [dict create]
  foreach cell [get_lib_cells */sg13g2_*] {
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} [get_property $cell name] -> family size]} {
      dict lappend sizes $family $size
    }
  }
  # The paths' pins are read out before any other query, since a query
  # that searches again frees the paths (a crash in PathExpanded).
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] { dict set pins [get_property $point pin] 1 }
  }
  set drivers [dict create]
  foreach pin [dict keys $pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.35} continue
    if {[llength [get_property $pin clocks]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family size]} continue
    if {[regexp {dlygate|gcp|tie} $family]} continue
    if {[tcl::mathfunc::max {*}[dict get $sizes $family]] > $size} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    dict set drivers [get_full_name $pin] $iterm
  }
  set added 0
  dict for {name iterm} $drivers {
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] {
      if {![$load isInputSignal]} continue
      get_pins [inst_name [$load getInst]]/[[$load getMTerm] getName]
    }]
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    set slew [get_property [get_pins $name] slew_max]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$added -net_name eco_drive_net_$added
    utl::info FLW 524 [format "driver %s at %.3f ns buffered: %d loads, %.3f ns after" \
      $name $slew [llength $loads] [get_property [get_pins $name] slew_max]]
    incr added
  }
  utl::info FLW 525 "single-size drivers buffered $added"
}

# Nets from rst_n through its buffers to the test-mode multiplexer, and
# the reset tree below it
proc reset_bypass_nets {} {
  set nets [list [[[ord::get_db_block] findBTerm rst_n] getNet]]
  set trails [list [list [lindex $nets 0]]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$cell findITerm X] getNet]
        lappend nets $output
        lappend trails [concat [lindex $trails $index] [list $output]]
      } elseif {[string match sg13g2_mux2_* $master]} {
        return [concat [lindex $trails $index] [reset_tree_nets [[$cell findITerm X] getNet]]]
      }
    }
  }
  utl::error FLW 515 "no test-mode reset multiplexer on rst_n"
}

# The macros' input slew limit at this corner, from their views
proc macro_slew_limit {corner} {
  global sram_dir
  set limits {}
  foreach master [macro_masters] {
    set path $sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
    set stream [open $path]
    lappend limits {*}[lmap {match value} [regexp -all -inline {max_transition\s*:\s*"([0-9.]+)"} [read $stream]] { set value }]
    close $stream
  }
  if {![llength $limits]} {
    utl::error FLW 516 "no max_transition in the SRAM views of the $corner corner"
  }
  return [tcl::mathfunc::min {*}$limits]
}

# Macro inputs whose slew is over the bound
proc macro_inputs_over {bound} {
  set pins {}
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [get_pins [inst_name $inst]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $bound} { lappend pins $pin }
    }
  }
  return $pins
}

# A macro input over the bound has its driver sized up while that is a
# buffer and a larger one brings the input under the bound, since the
# routed net then stays as it is; otherwise the input gets a buffer of its
# own at the pin.
proc size_macro_input_drivers {bound} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set count 0
  foreach pin [macro_inputs_over $bound] {
    # An input whose net another repair here has already mended
    set slew [get_property $pin slew_max]
    if {$slew <= $bound} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set index [expr {$driver eq "NULL" ? -1 : [lsearch $sizes [[$driver getMaster] getName]]}]
    while {$index >= 0 && $index < [llength $sizes] - 1 && [get_property $pin slew_max] > $bound} {
      incr index
      replace_cell [get_cells [inst_name $driver]] [lindex $sizes $index]
    }
    if {[get_property $pin slew_max] > $bound} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_last_input_$count -net_name eco_last_input_net_$count
    }
    utl::info FLW 517 [format "macro input %s at %.3f ns, %.3f ns after its repair" \
      [get_full_name $pin] $slew [get_property $pin slew_max]]
    incr count
  }
  return $count
}

# The last stages act only on a miss: setup or hold under 0.01 ns, or a
# macro input over 95% of its limit.
if {"last" in $repairs} {
  set misses 0
  if {"inputs" in $repairs} {
    set input_bound [expr {0.95 * [macro_slew_limit $corner]}]
    set count [llength [macro_inputs_over $input_bound]]
    utl::info FLW 518 [format "macro inputs over %.3f ns: %d" $input_bound $count]
    incr misses $count
  }
  foreach {check kind} {setup max hold min} {
    if {$check ni $repairs} continue
    set slack [sta::worst_slack -$kind]
    utl::info FLW 523 [format "worst %s slack %.3f ns" $check $slack]
    if {$slack < 0.01} { incr misses }
  }
  if {$misses == 0} {
    utl::info FLW 519 "nothing to repair: the database is written as it came"
    write_db $build_dir/$stage.odb
    exit
  }
}

eco_begin
if {"clocks" in $repairs} {
  # 140 ps at slow leaves room under 150 ps at typical for the new wires
  repair_routed_clock_slew 140
}
if {"inputs" in $repairs} {
  utl::info FLW 522 "macro inputs repaired [size_macro_input_drivers $input_bound]"
}
if {"setup" in $repairs} {
  set clock_mean [register_mean]
  utl::info FLW 533 [format "core clock registers' mean arrival %.3f ns" $clock_mean]
  # Resized cells move a little and their nets are routed again, which on
  # build flow17 cost the scan_en tree 0.09 ns against the estimate, so
  # sizing aims 0.15 ns above zero.
  set sizing {-setup -setup_margin 0.15 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
  repair_timing {*}$sizing
  buffer_single_size_drivers 0.15
  advance_launch_clocks
  delay_capture_leaves
  # One buffer gives a capture leaf about 0.1 ns. On the build of the F11
  # fix the IFFT turn registers captured from the round counter 0.48 ns
  # early after the first pass, with over 1 ns spare on their own
  # outputs, and the stage ended at -0.39 ns. Further passes add a buffer
  # again where paths still fail and the spare after the registers allows.
  # They delay capture leaves only: on build f11b a second launch move put
  # the IFFT's active_q on a net above its leaf's parent, where its clock
  # pin slewed 173.55 ps against the 150 ps bound at typical.
  for {set pass 2} {$pass <= 5} {incr pass} {
    set failing [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
    if {$failing == 0} break
    set changed [delay_capture_leaves]
    utl::info FLW 526 "skew pass $pass: $failing endpoints under zero, $changed leaves delayed"
    if {$changed == 0} break
  }
  repair_timing {*}$sizing
}
# The fast corner in func sees rst_n only at the reset synchroniser. On
# build flow17 it put a 0.59 ns delay cell at the rst_n port for the
# synchroniser's removal, which also delayed the test-mode bypass and
# cost 3,130 reset pins up to 0.55 ns of recovery in capture. The nets
# shared with the bypass stay untouched, so that hold buffers go on the
# synchroniser's own branch.
set reset_nets [reset_bypass_nets]
if {"hold" in $repairs} {
  foreach net $reset_nets { $net setDoNotTouch 1 }
  repair_timing -hold -hold_margin 0.05
  foreach net $reset_nets { $net setDoNotTouch 0 }
}
report_stage "$mode mode, $corner corner, repaired"
eco_finish $stage
