# Constraints of sca for every mode, read after the mode's own file

source /opt/signoff/sdc.tcl

# core_clk
set core_period [expr {$sca_mode eq "shift" ? 10.0 : 7.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk and its forwarded copy
set axi_gate u_clkrst/u_axi_gate/u_cell
if {$sca_mode in {func mbist}} {
  # The scan stage copies the gate once per scan group, and every copy
  # carries axi_clk.
  create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins $axi_gate*/GCLK]
  create_generated_clock -name axi_aclk -source [get_pins $axi_gate/GCLK] -master_clock axi_clk \
    -divide_by 1 [get_ports axi_aclk]
} else {
  # In test modes the gate is open and passes every core_clk edge.
  create_generated_clock -name axi_aclk -source [get_ports core_clk] -divide_by 1 \
    [get_ports axi_aclk]
}

# tck
set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]

# Margins
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Port groups
set sample_in   [get_ports in_*]
set sample_out  [get_ports out_*]
set scan_ports_in  [get_ports scan_in*]
set scan_ports_out [get_ports scan_out*]
set axi_in  [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output && name != axi_aclk"]
set tdr_in  [get_ports tdr_* -filter "direction == input"]
set tdr_out [get_ports tdr_* -filter "direction == output"]
set control_in [get_ports {rst_n test_mode scan_en}]

set core_outside [at_mean_arrival core_clk]

if {$sca_mode eq "shift"} {
  # Every port is a tester port in shift.
  set tester_in  [all_inputs -no_clocks]
  set tester_out [get_ports * -filter "direction == output && name != axi_aclk"]
  set_input_delay  -min 0.0 {*}$core_outside $tester_in
  set_input_delay  -max 4.0 {*}$core_outside $tester_in
  set_output_delay -min 0.0 {*}$core_outside $tester_out
  set_output_delay -max 4.0 {*}$core_outside $tester_out
} else {
  # Sample stream
  set_input_delay  -min 0.0 {*}$core_outside $sample_in
  set_input_delay  -max 2.8 {*}$core_outside $sample_in
  set_output_delay -min 0.0 {*}$core_outside $sample_out
  set_output_delay -max 3.5 {*}$core_outside $sample_out

  # Scan and control ports
  set_input_delay  -min 0.0 {*}$core_outside [concat $scan_ports_in $control_in]
  set_input_delay  -max 4.0 {*}$core_outside [concat $scan_ports_in $control_in]
  set_output_delay -min 0.0 {*}$core_outside $scan_ports_out
  set_output_delay -max 4.0 {*}$core_outside $scan_ports_out

  # AXI4-Lite, half of axi_aclk each way
  set axi_period [expr {$sca_mode in {func mbist} ? 2 * $core_period : $core_period}]
  set axi_outside [at_mean_arrival axi_aclk]
  set axi_budget [expr {0.5 * $axi_period}]
  set_input_delay  -min 0.0 {*}$axi_outside $axi_in
  set_input_delay  -max $axi_budget {*}$axi_outside $axi_in
  set_output_delay -min 0.0 {*}$axi_outside $axi_out
  set_output_delay -max $axi_budget {*}$axi_outside $axi_out

  # TDR segment, 44% of the clock that its flops get: tck, or core_clk
  # through the test clock mux in capture
  set tdr_clock [expr {$sca_mode eq "capture" ? "core_clk" : "tck"}]
  set tdr_period [expr {$sca_mode eq "capture" ? $core_period : $tck_period}]
  set tdr_outside [at_mean_arrival $tdr_clock]
  set tdr_budget [expr {0.44 * $tdr_period}]
  set_input_delay  -min 0.0 {*}$tdr_outside $tdr_in
  set_input_delay  -max $tdr_budget {*}$tdr_outside $tdr_in
  set_output_delay -min 0.0 {*}$tdr_outside $tdr_out
  set_output_delay -max $tdr_budget {*}$tdr_outside $tdr_out
}

# Crossings between tck and the core
if {$sca_mode in {func mbist}} {
  set core_clocks [get_clocks {core_clk axi_clk}]

  # tck is asynchronous to core_clk. Every crossing passes a two-flop
  # synchroniser or is held stable under a synchronised request, so it needs
  # only a bound on its delay, at most one core_clk period.
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
  set_max_delay 7.0 -ignore_clock_latency -from $core_clocks -to [get_clocks tck]

  # Hold has no meaning between asynchronous clocks, since the
  # synchronisers resolve any sampling point.
  set_false_path -hold -from [get_clocks tck] -to $core_clocks
  set_false_path -hold -from $core_clocks -to [get_clocks tck]
}
