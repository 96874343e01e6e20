# Netlist in, ABC buffers out, scan flops in

source [file dirname [info script]]/open.tcl

# Netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
set netlist $build_dir/1_synth.v
set stream [open $netlist]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]]
close $stream
foreach master $srams {
  read_lef $sram_dir/lef/$master.lef
}
read_corners $srams
read_verilog $netlist
link_design sca
read_mode $::env(FLOW_MODE)
source $platform_dir/setRC.tcl

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

set synth_cells [llength [[ord::get_db_block] getInsts]]
set synth_buffers [count_masters sg13g2_buf_*]

# ABC buffers. Nothing is placed yet, so the clock nets carry no tree to lose.
remove_buffers

# Clock and reset generation stays off the chains: the reset synchronisers,
# the AXI clock divider and the shift-phase counter. scan_replace leaves
# dont_touch instances alone.
set off_chain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_dfrbp* [$master getName]] && [string match u_clkrst/* [inst_name $inst]]} {
    $inst setDoNotTouch 1
    lappend off_chain $inst
  }
}
scan_replace
foreach inst $off_chain {
  $inst setDoNotTouch 0
}

# Every scan enable comes from scan_en. The chains are stitched later, so
# the scan inputs stay open until then.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# Counts
set logic_cells [llength [$block getInsts]]
set scan_flops [count_masters sg13g2_sdfrbp*]
set plain_flops [count_masters sg13g2_dfrbp*]
set report [open $build_dir/2_1_scan.rpt w]
puts $report "synthesised cells          $synth_cells"
puts $report "buffers removed            [expr {$synth_cells - $logic_cells}] ($synth_buffers sg13g2_buf)"
puts $report "cells after scan           $logic_cells"
puts $report "scan flops                 $scan_flops"
puts $report "flops off the chains       $plain_flops"
foreach inst $off_chain {
  puts $report "  [inst_name $inst]"
}
close $report
puts [exec cat $build_dir/2_1_scan.rpt]

if {$plain_flops != [llength $off_chain]} {
  utl::error FLW 101 "[expr {$plain_flops - [llength $off_chain]}] flops outside clock and reset generation kept no scan twin"
}

write_db $build_dir/2_1_scan.odb
