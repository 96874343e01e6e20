# Timing ECO on the routed block, at one corner and mode, with extracted
# parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/open.tcl
source $flow_dir/tree.tcl
source $flow_dir/repair.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/clock_slew.tcl
source $flow_dir/clock_nets.tcl
# The slow corner in scan capture repairs slew, setup and hold. The fast
# corner in the functional mode then repairs slew and hold, in a session of
# its own since the divided AXI clock mixes the corners' latencies. Slew
# comes back at fast because the SRAMs' fast view limits their inputs to
# 0.38 ns, which slow-corner repair does not see.
set stage $::env(FLOW_STAGE)
# The first stage runs in the flow's own mode, capture with scan_en free,
# so that the scan_en branch to the clock gates' test enables is repaired
# with the capture paths; in capture mode alone it missed shift by 0.15 ns
# on build flow13d. Cells that a stage adds are timed on estimated wires,
# which read short against the extraction that follows: on build flow14
# the first stage ended at -0.05 ns and read -0.40 ns once extracted, on
# fanout buffers it had added. The third stage therefore repairs setup
# again on the extracted result of the first two, and balances the clock
# tree again, since the branches that the first stage moved are timed
# there on routed wires for the first time.
lassign [dict get {
  5_3_eco {slow flow 5_2_route {clock fanout design setup hold}}
  5_4_eco {fast func 5_3_eco {design hold}}
  5_5_eco {slow flow 5_4_eco {clock design setup hold}}
} $stage] corner mode input repairs

# Parasitics of the routed wires, extracted before the fill comes out, in
# a session of their own: on build flow12 extraction in this session left
# wires that the detailed router below refused (DRT-1010).
set ::env(EXTRACT_DB) $build_dir/$input.odb
set ::env(EXTRACT_SPEF) $build_dir/$stage.before.spef
exec openroad -no_init -threads $::env(FLOW_THREADS) -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_db $build_dir/$input.odb
read_tree_timing $mode $build_dir/$stage.before $corner
report_stage "$mode mode, $corner corner, routed"

# Repairs on the routed database. Cells that stay keep their place, so that
# only new and resized cells move.
eco_begin

# Antennas that the route stage left (61 nets on build flow13) get their
# diodes now, so that they are routed with the repairs below in one pass of
# the detailed router rather than in a round of their own after it.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
}

# A clock buffer over the kit's fanout limit of 8 gets a twin beside it
# that takes the half of its loads on the far side of their median: the
# tree builder left two buffers of the analysis filter's active clock with
# 16 loads each on build flow13d. repair_design leaves clock nets alone.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 8 || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set dx [expr {[lindex [$driver getAvgXY] 1]}]
    set dy [expr {[lindex [$driver getAvgXY] 2]}]
    # Loads by direction from the driver, so each half lies to one side
    set sorted [lsort -real -index 1 [lmap iterm $loads {
      lassign [lrange [$iterm getAvgXY] 1 2] lx ly
      list $iterm [expr {atan2($ly - $dy, $lx - $dx)}]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set twin [odb::dbInst_create $block $master clock_split_$count]
    set twin_net [odb::dbNet_create $block clock_split_net_$count]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach pair [lrange $sorted $half end] {
      set iterm [lindex $pair 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    utl::info FLW 503 "clock buffer [inst_name $inst] split: [llength $loads] loads, [expr {[llength $sorted] - $half}] to [$twin getName]"
    incr count
  }
  global_connect
  return $count
}

# Delay buffers of the tree (delaybuf_* from the builder, leaf_delay_* from
# the leaf balancing) were chosen on placement parasitics. On the extracted
# wires some branches come out late against the registers' mean (the scan
# group 1 register branch by 0.24 ns on build flow13), which costs setup on
# paths out of them and the port skew in shift. Such a branch gives back
# buffers of its delay chain, from the bottom, while its registers' mean
# stays above the mean of all registers by more than half a buffer's delay.
# Branches that reach an SRAM clock pin keep their chains, since the SRAM
# leads are set in the clock tree stage. On build flow13's routed database
# this removed 38 buffers and took setup in the flow mode from -0.91 to
# -0.70 ns before any other repair (scratch run on the stage's input).
proc clock_downstream_registers {net arrivals} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $arrivals $inst]} { lappend found $inst; continue }
      if {[[$inst getMaster] isBlock]} { return {} }
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_*lgcp* $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc delay_buffer {inst} {
  if {![string match delaybuf_* [$inst getName]] && ![string match leaf_delay_* [$inst getName]]} { return 0 }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} { return 0 }
  set loads 0
  foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return [expr {$loads == 1}]
}

# A late branch that no net of its tree within 300 um can bring nearer the
# mean (earlier_tree_net), or a clock gate whose registers all come late,
# takes its input from an earlier net of the same tree up to 1.5 mm away,
# through sg13g2_buf_8 delay buffers spread from that net's driver towards
# the input, so that the driver sees one more pin and no wire gets longer
# than 500 um. On build r18 store 2's write registers sat on a leaf
# 0.46 ns after the mean, fed 193 um away by an upper net that the routed
# wires had made late; the nearest earlier nets of the tree lay 320 to
# 450 um off, and sign-off read the registers 0.507 ns after the mean in
# shift at slow. On build r19 the deskew stage gates in the west stood
# 0.4 to 0.8 ns late, with the nets of their tree that are early enough
# 1 to 1.3 mm away.
# The estimate is that of earlier_tree_net with 0.15 ns a buffer: on
# build r19 such chains took 0.17 to 0.22 ns a buffer on routed wires,
# with 0.2 ns a millimetre of wire counted apart. A net that a chain of
# this session drives has no extracted wire yet, so its arrival is taken
# from the chain's own estimate (pad_arrival): the timer read such nets up
# to 0.45 ns early on build r19, and gates hung on them came out late by
# as much. Of the nets that a tree buffer drives and that bring the
# branch at least 0.15 ns earlier and to within 0.2 ns after the mean with
# one to eight buffers, the nearest serves. Returns {estimate net buffers
# arrival distance}, or nothing.
proc padded_tree_net {input output branch mean offset taken} {
  set old [$input getNet]
  set buffer_xy [iterm_xy $input]
  set best {}
  set nearest 0
  foreach candidate [buffered_nets [tree_root $old]] {
    if {$candidate eq $output || $candidate eq $old || [feeds_sinks $candidate]} continue
    set added [expr {[dict exists $taken $candidate] ? [dict get $taken $candidate] : 0}]
    if {[net_loads $candidate] + $added + 1 > 8} continue
    set source [net_driver $candidate]
    if {$source eq "NULL" || ![tree_buffer [$source getInst]]} continue
    set distance [xy_distance [iterm_xy $source] $buffer_xy]
    if {$distance > 1500} continue
    if {[dict exists $::pad_arrival $candidate]} {
      set arrival [dict get $::pad_arrival $candidate]
    } else {
      set arrival [rise_arrival [inst_name [$source getInst]]/[[$source getMTerm] getName]]
    }
    set direct [expr {$arrival + 2e-4 * $distance + $offset}]
    set pads [expr {max(1, int(ceil($distance / 500.0)), round(($mean - $direct) / 0.15))}]
    set estimate [expr {$direct + 0.15 * $pads}]
    if {$pads > 8 || $estimate > $branch - 0.15 || $estimate > $mean + 0.2} continue
    if {![llength $best] || $distance < $nearest} {
      set best [list $estimate $candidate $pads $arrival $distance]
      set nearest $distance
    }
  }
  return $best
}

# A chain of sg13g2_buf_8 from a tree net to an input pin, the first at
# the net's driver and the others at even steps towards the pin; the eco
# stage legalises them. Each net of the chain keeps its estimated arrival
# (ns): the net's own, plus 0.15 ns and the wire's share a buffer.
set tree_pads 0
set pad_arrival [dict create]
proc hang_on_pads {iterm net count arrival distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  lassign [iterm_xy [net_driver $net]] x0 y0
  lassign [iterm_xy $iterm] x1 y1
  for {set step 0} {$step < $count} {incr step} {
    set name eco_tree_pad_${::stage}_$::tree_pads
    incr ::tree_pads
    set pad [odb::dbInst_create $block $master $name]
    set next [odb::dbNet_create $block ${name}_net]
    $next setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $next
    $pad setLocation [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]
    $pad setPlacementStatus PLACED
    set net $next
    set arrival [expr {$arrival + 0.15 + 2e-4 * $distance / $count}]
    dict set ::pad_arrival $net $arrival
  }
  $iterm connect $net
}

proc rebalance_clock_chains {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict set arrivals [$iterm getInst] [rise_arrival [get_full_name $pin]]
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Chains of delay buffers, each from its top: a delay buffer whose input
  # is not driven by another one
  set chains {}
  foreach inst [$block getInsts] {
    if {![delay_buffer $inst]} continue
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [delay_buffer $driver]} continue
    set chain [list $inst]
    while 1 {
      set next NULL
      set out [[lindex $chain end] findITerm X]
      set loads [lmap iterm [[$out getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [delay_buffer [[lindex $loads 0] getInst]]} {
        lappend chain [[lindex $loads 0] getInst]
      } else {
        break
      }
    }
    set top [rise_arrival [inst_name [lindex $chain 0]]/A]
    lappend chains [list $top $chain]
  }

  # Upper chains first, since their registers include those of lower ones
  set removed 0
  foreach entry [lsort -real -index 0 $chains] {
    set chain [lindex $entry 1]
    set registers [clock_downstream_registers [[[lindex $chain end] findITerm X] getNet] $arrivals]
    if {![llength $registers]} continue
    set branch [expr {[tcl::mathop::+ {*}[lmap inst $registers { dict get $arrivals $inst }]] / [llength $registers]}]
    while {[llength $chain]} {
      set buffer [lindex $chain end]
      set name [inst_name $buffer]
      set delay [expr {[rise_arrival $name/X] - [rise_arrival $name/A]}]
      if {$branch - $mean < 0.5 * $delay} break
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set chain [lrange $chain 0 end-1]
      foreach inst $registers { dict set arrivals $inst [expr {[dict get $arrivals $inst] - $delay}] }
      set branch [expr {$branch - $delay}]
      set mean [expr {$mean - $delay * [llength $registers] / [dict size $arrivals]}]
      incr removed
      utl::info FLW 504 [format "clock delay buffer %s removed: %d registers, now %+.3f ns from the mean" \
        $name [llength $registers] [expr {$branch - $mean}]]
    }
  }

  # Branches late by more than 0.3 ns on the extracted wires, which
  # placement parasitics do not show where the router detours: on build
  # s15 two upper nets of the analysis tree, 290 um apart, were routed over
  # 1.3 and 1.2 mm around the SRAM channels (0.26 and 0.23 pF in place of
  # 0.05 and 0.11 pF at the tree stage), and the scan group 3 staging
  # registers below them came out 0.59 ns after the mean at sign-off. A
  # branch (clock_nets.tcl) takes its input from the net that
  # earlier_tree_net picks, as in the clock tree stage, on the extracted
  # arrivals, or where that finds none, through delay buffers from the
  # net that padded_tree_net picks; its registers' times are moved by the
  # estimate for what follows. Branches that reach an SRAM keep their
  # place.
  set leaves [dict create]
  dict for {inst time} $arrivals {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend leaves [$clock getNet] $time
  }
  # Loads given to a net in this round, by net. A net that a clock gate
  # drives counts as full: on build r19 the first ECO stage hung four
  # capture leaves of store 5 on the output of its capture gate, an
  # sg13g2_slgcp_1, which then clocked the store's read capture registers
  # 1.2 ns after the mean.
  set taken [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![tree_buffer [$driver getInst]]} { dict set taken $net 8 }
  }

  # A clock gate's own tree has no earlier net for its branches: the
  # deskew stage gates' trees are a buffer and two leaves. Where all the
  # registers below a gate come more than 0.3 ns late, the gate's clock
  # input moves to an earlier net of the tree above it, through delay
  # buffers (padded_tree_net). On build r18 the 5_3 stage left stage 27's
  # sample registers 0.44 ns after the mean this way. Gates above an SRAM
  # keep their place, as branches do.
  set gates 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    set input [$inst findITerm CLK]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set times {}
    set sram 0
    foreach below [clock_subtree [$output getNet]] {
      if {[dict exists $leaves $below]} { lappend times {*}[dict get $leaves $below] }
      foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set sram 1 }
      }
    }
    if {$sram || ![llength $times]} continue
    set branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$branch <= $mean + 0.3} continue
    set offset [expr {$branch - [rise_arrival [inst_name $inst]/CLK]}]
    set best [padded_tree_net $input [$output getNet] $branch $mean $offset $taken]
    if {![llength $best]} {
      utl::info FLW 534 [format "clock gate %s, %d registers %.3f ns after the mean: no earlier net" \
        [inst_name $inst] [llength $times] [expr {$branch - $mean}]]
      continue
    }
    lassign $best estimate candidate pads arrival distance
    set old [$input getNet]
    dict incr taken $candidate
    $input disconnect
    hang_on_pads $input $candidate $pads $arrival $distance
    foreach below [clock_subtree [$output getNet]] {
      if {![dict exists $leaves $below]} continue
      dict set leaves $below [lmap time [dict get $leaves $below] { expr {$time + $estimate - $branch} }]
    }
    incr gates
    utl::info FLW 534 [format "clock gate %s, %d registers, from %s to %s with %d delay buffers: %.3f to about %.3f ns after the mean" \
      [inst_name $inst] [llength $times] [$old getName] [$candidate getName] $pads [expr {$branch - $mean}] [expr {$estimate - $mean}]]
  }
  utl::info FLW 534 "late clock gates moved $gates"

  set rehung 0
  foreach net [branch_nets] {
    set times {}
    set sram 0
    foreach below [clock_subtree $net] {
      if {[dict exists $leaves $below]} { lappend times {*}[dict get $leaves $below] }
      foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set sram 1 }
      }
    }
    if {$sram || ![llength $times]} continue
    set branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$branch <= $mean + 0.3} continue
    set leaf [[net_driver $net] getInst]
    set input [$leaf findITerm A]
    set old [$input getNet]
    set offset [expr {$branch - [rise_arrival [inst_name $leaf]/A]}]
    # The chains of this session are no candidates here, since the timer
    # reads them with no wire.
    set blocked $taken
    foreach pad_net [dict keys $::pad_arrival] { dict set blocked $pad_net 8 }
    set best [earlier_tree_net $leaf $branch $mean $offset $blocked]
    if {[llength $best]} {
      lappend best 0
    } else {
      set best [padded_tree_net $input $net $branch $mean $offset $taken]
    }
    if {![llength $best]} {
      utl::info FLW 508 [format "branch of %s, %d registers %.3f ns after the mean: no earlier net" \
        [inst_name $leaf] [llength $times] [expr {$branch - $mean}]]
      continue
    }
    lassign $best estimate candidate pads arrival distance
    dict incr taken $candidate
    $input disconnect
    if {$pads} {
      hang_on_pads $input $candidate $pads $arrival $distance
    } else {
      $input connect $candidate
    }
    foreach below [clock_subtree $net] {
      if {![dict exists $leaves $below]} continue
      dict set leaves $below [lmap time [dict get $leaves $below] { expr {$time + $estimate - $branch} }]
    }
    incr rehung
    utl::info FLW 508 [format "branch of %s, %d registers, from %s to %s with %d delay buffers: %.3f to about %.3f ns after the mean" \
      [inst_name $leaf] [llength $times] [$old getName] [$candidate getName] $pads [expr {$branch - $mean}] [expr {$estimate - $mean}]]
  }
  utl::info FLW 508 "late branches moved $rehung"


  # The other way round: registers on a leaf net that come more than
  # 0.35 ns before the mean get sg13g2_buf_8 in series in front of them,
  # about 0.1 ns each, as the clock tree stage's leaf balancing does on
  # placement parasitics. On build flow13d an analysis FFT register led the
  # port registers' mean by 0.507 ns in func. A leaf net that also feeds
  # tree buffers keeps them ahead of the chain; one that feeds clock gates
  # (the root gates' enable registers sit beside their gates) is left.
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  dict for {net times} $leaves {
    set loads {}
    set gated 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} { set gated 1 }
      if {[dict exists $arrivals $inst]} { lappend loads $iterm }
    }
    if {$gated || [llength $loads] != [llength $times]} continue
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$leaf_mean >= $mean - 0.35} continue
    set count [expr {max(1, round(($mean - 0.2 - $leaf_mean) / 0.1))}]
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $master eco_leaf_delay_${::stage}_$added]
      set next [odb::dbNet_create $block eco_leaf_delay_net_${::stage}_$added]
      $next setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $next
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $next
      incr added
    }
    utl::info FLW 506 [format "leaf of %d registers %.3f ns before the mean: %d delay buffers" \
      [llength $times] [expr {$mean - $leaf_mean}] $count]
  }
  utl::info FLW 507 "clock leaf delay buffers added $added"
  global_connect
  return $removed
}

# SRAM inputs at the end of long wires. repair_design bounds a net's slew
# at its driver against the tightest limit of its loads, so the wire's own
# slew degradation up to a macro input is left: on build flow15 an
# sg13g2_buf_2 had 0.52 ns at its output and A_ADDR[4] of a deskew macro,
# at the end of 160 fF of wire, 0.70 ns against the macros' 0.595 ns. Each
# SRAM input over 90% of the macros' limit at this corner gets a buffer of
# its own, set at the pin and legalised into the channel beside the macro.
proc macro_input_limit {corner} {
  global sram_dir
  set view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set limit ""
  foreach master [macro_masters] {
    set file [open $sram_dir/lib/${master}_$view.lib]
    set text [read $file]
    close $file
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*"([0-9.]+)"} $text] {
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  if {$limit eq ""} {
    utl::error FLW 508 "no max_transition in the SRAM views of the $corner corner"
  }
  return $limit
}

proc repeat_macro_inputs {corner} {
  set block [ord::get_db_block]
  set bound [expr {0.9 * [macro_input_limit $corner]}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins [inst_name $inst]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew <= $bound} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_macro_input_$added -net_name eco_macro_input_net_$added
      utl::info FLW 509 [format "macro input %s at %.3f ns gets a buffer of its own" [get_full_name $pin] $slew]
      incr added
    }
  }
  utl::info FLW 510 [format "macro inputs over %.3f ns buffered: %d" $bound $added]
}

# The flow's own slew bound on data nets, under the kit's 2.5 ns at slow
# (route_global.tcl gives the cause). At the extracted wires it is set a
# little tighter, since the route stage's bound was met on global-route
# estimates.
set_max_transition 0.9 [current_design]

# Slew and capacitance on the extracted wires, then setup and hold. Cells
# may change size here, since the placer moves only those that changed.
if {"clock" in $repairs} {
  utl::info FLW 505 "clock delay buffers removed [rebalance_clock_chains]"
}
if {"fanout" in $repairs} {
  split_clock_fanout
}
if {"design" in $repairs} {
  repair_design
  repeat_macro_inputs $corner
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 0.02 -skip_buffer_removal -skip_pin_swap
  set chained [rebuffer_chains 3]
  utl::info FLW 502 "buffers in rebuffer chains after repair [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
repair_timing -hold -hold_margin 0.05
eco_finish $stage
