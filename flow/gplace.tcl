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
