# Insertion delay and skew of the built clock tree of sca
#
# Run as: env CLOCK_CHECK_DB=build/flow/6_final.odb openroad -no_init -exit scripts/check_clock_tree.tcl
# CLOCK_CHECK_CORNER (slow or fast) limits the run to one corner.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# Bounds on the rising arrival at register clock pins. The spread of the
# middle 98% of core_clk holds at the slow corner, and every register of a
# clock (or of a group clock) stays near that clock's mean at both corners.
set core_spread_limit 1.0
set mean_distance_limit 1.5

set results {}
proc check {name passed {detail ""}} {
  lappend ::results $passed
  puts [format "%s  %s%s" [expr {$passed ? "PASS" : "FAIL"}] $name [expr {$detail eq "" ? "" : ": $detail"}]]
}

proc finish {} {
  set failed [llength [lsearch -all -exact $::results 0]]
  puts "[expr {[llength $::results] - $failed}] passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

if {![info exists ::env(CLOCK_CHECK_DB)] || ![file isfile $::env(CLOCK_CHECK_DB)]} {
  check "database" 0 "no file at [expr {[info exists ::env(CLOCK_CHECK_DB)] ? $::env(CLOCK_CHECK_DB) : {CLOCK_CHECK_DB}}]"
  finish
}
set odb_file [file normalize $::env(CLOCK_CHECK_DB)]

# Both corners, each in a session of its own. With both corners in one
# session the generated clocks' latencies mix them.
if {![info exists ::env(CLOCK_CHECK_CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    puts "=== $corner corner"
    set ::env(CLOCK_CHECK_CORNER) $corner
    if {[catch {exec openroad -no_init -threads 4 -exit $script >@ stdout 2>@ stderr}]} {
      incr failed
    }
  }
  puts "corners failed: $failed of 2"
  exit [expr {$failed ? 1 : 0}]
}
set corner $::env(CLOCK_CHECK_CORNER)
if {$corner ni {slow fast}} {
  check "corner" 0 "$corner is neither slow nor fast"
  finish
}

# Session of one corner
set ::env(FLOW_THREADS) 4
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) [file dirname $odb_file]
}
source $root/flow/open.tcl
source $root/flow/tree.tcl

# Functional mode, the only one in which axi_clk and tck clock registers of
# their own. A database with a SPEF of its own name beside it (as the final
# stage writes) is timed with that, any other with the placement estimate.
set stem [file rootname $odb_file]
set spef ""
set parasitics "placement estimate"
if {[file exists ${stem}_slow.spef]} {
  set spef $stem
  set parasitics ${stem}_$corner.spef
} elseif {[file exists $stem.spef]} {
  set spef $stem
  set parasitics $stem.spef
}
if {[catch {open_tree_stage $odb_file func $spef $corner} message]} {
  check "session of the $corner corner" 0 $message
  finish
}
puts "parasitics: $parasitics"

# The path iterators below read arrivals that only a full search fills in.
report_wns -max
set block [ord::get_db_block]

# Rising arrival at every register clock pin, by clock
set register_pin {}
set arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [file dirname $name]
  if {[string match RM_IHPSG13_* [get_property [get_cells $instance] ref_name]]} continue
  dict set register_pin $instance $name
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {![dict exists $arrival $name $clock] || $time > [dict get $arrival $name $clock]} {
      dict set arrival $name $clock $time
    }
  }
  $paths finish
}
set unclocked [expr {[dict size $register_pin] - [dict size $arrival]}]
puts "registers: [dict size $register_pin], of which $unclocked have no rising clock arrival"

# Group clocks
# Every register below a group gate, through buffers, functional gates and
# the test clock muxes, belongs to that gate's group.
set group_of {}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {u_clkrst/u_group_gate_(\d+)/u_cell$} [inst_name $inst] -> group]} continue
  lappend groups $group
  set nets [list [[$inst findITerm GCLK] getNet]]
  set visited [dict create [lindex $nets 0] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_name [inst_name $load]
      if {[[$load getMaster] isBlock]} continue
      if {[dict exists $register_pin $load_name]} {
        dict set group_of [dict get $register_pin $load_name] $group
        continue
      }
      foreach output [$load getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $visited $net]} {
          dict set visited $net 1
          lappend nets $net
        }
      }
    }
  }
}
set groups [lsort -integer -unique $groups]

# Registers that the tree stage clocks beside the root gates on purpose,
# because they drive those gates' enables, are not leaves of the tree.
set root_registers {}
set enables [get_pins -quiet {u_clkrst/u_group_gate_*/u_cell/GATE u_clkrst/u_axi_gate/u_cell*/GATE}]
foreach start [get_fanin -to $enables -startpoints_only -flat -trace_arcs all] {
  if {[$start is_top_level_port]} continue
  set pin [get_full_name $start]
  if {![dict exists $arrival $pin]} continue

  # A register that a port reaches stays on the leaves, as the flow keeps it.
  set data [get_pins -quiet [file dirname $pin]/D]
  set from_port 0
  if {[llength $data]} {
    foreach source [get_fanin -to $data -startpoints_only -flat] {
      if {[$source is_top_level_port]} { set from_port 1 }
    }
  }
  if {!$from_port} { dict set root_registers $pin 1 }
}
puts "registers clocked beside the root gates: [join [lmap pin [dict keys $root_registers] { file dirname $pin }] {, }]"

# Rows of the table: each clock, and core_clk by group
set rows {}
dict for {name clocks} $arrival {
  dict for {clock time} $clocks {
    dict lappend rows $clock [list $time $name]
    if {$clock eq "core_clk"} {
      set row [expr {[dict exists $group_of $name] ? "core_clk group [dict get $group_of $name]" : "core_clk ungrouped"}]
      dict lappend rows $row [list $time $name]
    }
  }
}

proc figures {entries} {
  set entries [lsort -real -index 0 $entries]
  set times [lmap entry $entries { lindex $entry 0 }]
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [lindex $times [expr {int(0.01 * $count)}]]
  set high [lindex $times [expr {int(0.99 * $count)}]]
  set first [lindex $entries 0]
  set last [lindex $entries end]
  set farthest [expr {[lindex $last 0] - $mean > $mean - [lindex $first 0] ? $last : $first}]
  return [list count $count min [lindex $times 0] mean $mean max [lindex $times end] \
    skew [expr {[lindex $times end] - [lindex $times 0]}] spread [expr {$high - $low}] \
    distance [expr {abs([lindex $farthest 0] - $mean)}] farthest [lindex $farthest 1]]
}

set order [list core_clk {*}[lmap group $groups { list core_clk group $group }] "core_clk ungrouped" axi_clk tck]
foreach row [dict keys $rows] {
  if {$row ni $order} { lappend order $row }
}
puts ""
puts "Rising arrival at register clock pins, $corner corner (ns)"
puts [format "%-20s %9s %8s %8s %8s %8s %9s" clock registers min mean max skew "p1-p99"]
foreach row $order {
  if {![dict exists $rows $row]} continue
  set figure($row) [figures [dict get $rows $row]]
  dict with figure($row) {
    puts [format "%-20s %9d %8.3f %8.3f %8.3f %8.3f %9.3f" $row $count $min $mean $max $skew $spread]
  }
}

# SRAM clock pins against their read capture flops
puts ""
puts "SRAM clock pins against their read capture flops, $corner corner (ns)"
puts [format "%-56s %8s %6s %8s %8s %8s %8s" "clock pin" arrival flops min mean max lead]
set srams 0
set sram_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set ports {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(\w+)_DOUT} [[$iterm getMTerm] getName] -> port] && [$iterm getNet] ne "NULL"} {
      dict lappend ports $port [$iterm getNet]
    }
  }
  if {![dict size $ports]} {
    lappend sram_faults "[inst_name $inst] has no read data connected"
  }
  dict for {port nets} $ports {
    set pin "[inst_name $inst]/${port}_CLK"
    set clock_time ""
    set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag]]} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$clock_time eq "" || $time > $clock_time} { set clock_time $time }
    }
    $paths finish
    set times {}
    set flops {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set flop [inst_name [$iterm getInst]]
        if {![$iterm isInputSignal] || $flop in $flops || ![dict exists $register_pin $flop]} continue
        set clock_pin [dict get $register_pin $flop]
        if {![dict exists $arrival $clock_pin]} continue
        lappend flops $flop
        lappend times [tcl::mathfunc::max {*}[dict values [dict get $arrival $clock_pin]]]
      }
    }
    if {$clock_time eq "" || ![llength $times]} {
      lappend sram_faults "$pin: [expr {$clock_time eq {} ? {no clock arrival} : {no clocked capture flop}}]"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-56s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $pin $clock_time [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [expr {$mean - $clock_time}]]
  }
}
puts ""

# Checks
foreach clock {core_clk axi_clk tck} {
  check "$clock registers found" [dict exists $rows $clock] \
    "[expr {[dict exists $rows $clock] ? [dict get $figure($clock) count] : 0}] registers"
}
set empty [lmap group $groups { expr {[dict exists $rows "core_clk group $group"] ? [continue] : $group} }]
check "group clocks found" [expr {[llength $groups] && ![llength $empty]}] \
  "[llength $groups] group gates[expr {[llength $empty] ? ", none below group [join $empty {, }]" : {}}]"
check "SRAM clock pins and read capture flops found" [expr {$srams && ![llength $sram_faults]}] \
  "$srams SRAMs[expr {[llength $sram_faults] ? ", [join [lrange $sram_faults 0 2] {; }]" : {}}]"

if {$corner eq "slow" && [dict exists $rows core_clk]} {
  set spread [dict get $figure(core_clk) spread]
  check "core_clk p1-p99 spread at slow" [expr {$spread <= $core_spread_limit}] \
    [format "%.3f ns against %.1f ns at most" $spread $core_spread_limit]
}
# Registers outside the groups are held to the mean of core_clk as a whole,
# and those clocked beside the root gates are left out.
foreach row [lsearch -all -inline -not -exact $order "core_clk ungrouped"] {
  if {![info exists figure($row)]} continue
  set beyond {}
  foreach entry [dict get $rows $row] {
    lassign $entry time name
    if {[dict exists $root_registers $name]} continue
    set distance [expr {$time - [dict get $figure($row) mean]}]
    if {abs($distance) > $mean_distance_limit} { lappend beyond [format "%s %+.3f" [file dirname $name] $distance] }
  }
  dict with figure($row) {
    check "$row registers within $mean_distance_limit ns of the mean" [expr {![llength $beyond]}] \
      [format "mean %.3f ns, farthest %s at %.3f ns%s" $mean $farthest $distance \
        [expr {[llength $beyond] ? ", [llength $beyond] beyond ([join [lrange $beyond 0 4] {, }])" : ""}]]
  }
}
finish
