# Global placement and electrical repair

source [file dirname [file normalize [info script]]]/open.tcl
open_stage $build_dir/2_5_pdn.odb $::env(FLOW_MODE)

# A buffer at every port that switches. buffer_ports passes over inputs
# under case analysis, so the test inputs get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
    -buffer_name ${name}_input -net_name ${name}_buffered
}

# The scan group and AXI gates sit at the clock root, about 3 ns ahead of
# the flops, so the scan enable must reach their enable logic without the
# delay of the tree that feeds every scan flop. That logic gets a buffer of
# its own on the port's net.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set net $port_net
while {1} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
  set net [[$inst findITerm X] getNet]
}
set gate_pins [get_pins {u_clkrst/u_group_gate_*/u_cell/GATE u_clkrst/u_axi_gate/u_cell/GATE}]
set gate_logic [get_fanin -to $gate_pins -flat -only_cells -levels 4]
set clock_loads {}
foreach iterm [$net getITerms] {
  set name [inst_name [$iterm getInst]]
  if {[$iterm isInputSignal] && [llength [get_cells -quiet $name]] && [get_cells $name] in $gate_logic} {
    lappend clock_loads [get_pins $name/[[$iterm getMTerm] getName]]
  }
}
if {![llength $clock_loads]} {
  utl::error FLW 201 "no load of scan_en ahead of the root clock gates"
}
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_loads \
  -buffer_name scan_en_clocks_input -net_name scan_en_clocks
set clocks_net [[sta::sta_to_db_pin [lindex $clock_loads 0]] getNet]
foreach iterm [$clocks_net getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
set input [$buffer findITerm A]
$input disconnect
$input connect $port_net
utl::info FLW 202 "scan_en loads ahead of the root clock gates on their own buffer [llength $clock_loads]"

# The functional clock gates sit part way down the tree, so in shift their
# test enables see an earlier clock than the scan flops do. Through the tree
# that feeds every scan flop, scan_en reached them 1.3 ns late. They get a
# branch of their own from the port.
set gate_loads {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"
      && [[$iterm getMTerm] getName] eq "SCE"} {
    lappend gate_loads [get_pins [inst_name $inst]/SCE]
  }
}
if {![llength $gate_loads]} {
  utl::error FLW 203 "no clock gate test enable on scan_en"
}
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $gate_loads \
  -buffer_name scan_en_gates_input -net_name scan_en_gates
set gates_net [[sta::sta_to_db_pin [lindex $gate_loads 0]] getNet]
foreach iterm [$gates_net getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
set input [$buffer findITerm A]
$input disconnect
$input connect $port_net
utl::info FLW 204 "clock gate test enables on their own scan_en branch [llength $gate_loads]"

# Read data goes from the DOUT pins straight into the capture flops, so
# repair leaves those nets alone.
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *_DOUT* [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Cells first, then the pins by where their cells went, then both together
set density 0.6
global_placement -skip_io -density $density
place_ports
global_placement -timing_driven -routability_driven -density $density \
  -pad_left 1 -pad_right 1

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design -match_cell_footprint

write_db $build_dir/3_gplace.odb
