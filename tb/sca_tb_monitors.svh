// Reset and clock monitors of sca_tb

bit reset_seen = 0;
bit tdr_reset_seen = 0;
real reset_fall_time = 0.0;
real reset_rise_time = -1.0;
int edges_since_release = 0;
real tdr_reset_fall_time = 0.0;
bit check_test_clock = 0;

always @(negedge rst_n) begin
  reset_fall_time = $realtime;
  reset_seen = 1;
end

always @(posedge rst_n) begin
  reset_rise_time = $realtime;
  edges_since_release = 0;
end

always @(posedge core_clk)
  if (rst_n)
    edges_since_release++;

always @(posedge core_clk)
  last_core_rise = $realtime;

always @(negedge tdr_rst_n) begin
  tdr_reset_fall_time = $realtime;
  tdr_reset_seen = 1;
end

// Nothing is accepted or valid while the core is in reset. Nothing is
// judged before the first reset.
always @(negedge core_clk) begin
  if (reset_seen && (!rst_n || edges_since_release == 0)) begin
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      fail($sformatf("AXI ready high in reset (awready %b, wready %b, arready %b)", axi_awready, axi_wready, axi_arready));
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("AXI response valid in reset (bvalid %b, rvalid %b)", axi_bvalid, axi_rvalid));
  end
  if (reset_seen && !rst_n) begin
    if (out_valid !== 1'b0)
      fail("out_valid high in reset");
    if (out_slot !== '0 || out_i !== '0 || out_q !== '0)
      fail("out_slot, out_i or out_q not zero in reset");
  end
end

always @(negedge tck)
  if (tdr_reset_seen && !tdr_rst_n && $realtime - tdr_reset_fall_time >= 1.0 && tdr_tdo !== 1'b0)
    fail("tdr_tdo not low while tdr_rst_n is low");

// axi_aclk is core_clk through a clock gate. A pulse must be a whole
// core_clk high phase, and in functional mode pulses are two core cycles
// apart. In reset the clock stops low once the reset has passed its
// synchroniser and the divider's own register.
real last_axi_rise = -1.0;
real last_core_rise = -1.0;
bit last_axi_rise_functional = 0;
real functional_since = 0.0;

always @(negedge test_mode)
  functional_since = $realtime;

always @(posedge axi_aclk) begin
  if (reset_seen) begin
    if (core_clk !== 1'b1)
      fail("axi_aclk rose while core_clk was low");
    if (!test_mode && !rst_n && $realtime - reset_fall_time > 3.0 * core_period_ns
        && $realtime - functional_since > 3.0 * core_period_ns)
      fail($sformatf("axi_aclk pulsed %0.1f ns after rst_n fell", $realtime - reset_fall_time));
    if (!test_mode && rst_n && reset_rise_time >= 0.0 && $realtime - reset_rise_time < 2.0 * core_period_ns)
      fail($sformatf("axi_aclk restarted %0.1f ns after rst_n rose, less than two core cycles", $realtime - reset_rise_time));
    if (!test_mode && last_axi_rise_functional && $realtime - last_axi_rise < 2.0 * core_period_ns - 0.001)
      fail($sformatf("axi_aclk edges %0.3f ns apart in functional mode", $realtime - last_axi_rise));
  end
  last_axi_rise = $realtime;
  last_axi_rise_functional = !test_mode;
end

always @(negedge axi_aclk) begin
  if (reset_seen) begin
    if (core_clk !== 1'b0)
      fail("axi_aclk fell while core_clk was high (short pulse)");
    if (last_axi_rise > last_core_rise + 0.001)
      fail($sformatf("axi_aclk pulse of %0.3f ns, shorter than the core_clk high phase of %0.3f ns",
                     $realtime - last_axi_rise, $realtime - last_core_rise));
  end
end

// In scan capture axi_aclk follows core_clk. In shift it pulses with one
// scan group, on every fourth edge from the first shift edge on.
int shift_edges = 0;
int axi_shift_group = -1;

always @(posedge core_clk) begin
  if (check_test_clock) begin
    #(0.1);
    if (check_test_clock && !scan_en) begin
      shift_edges = 0;
      if (axi_aclk !== 1'b1)
        fail("axi_aclk missed a core_clk edge in scan capture");
    end
    if (check_test_clock && scan_en) begin
      if (shift_edges < 4 && axi_aclk === 1'b1) begin
        if (axi_shift_group >= 0 && axi_shift_group != shift_edges)
          fail($sformatf("axi_aclk pulsed on shift edges %0d and %0d, which belong to two scan groups", axi_shift_group, shift_edges));
        axi_shift_group = shift_edges;
      end
      if (shift_edges == 4 && axi_shift_group < 0)
        fail("axi_aclk did not pulse in the first four shift edges");
      if (shift_edges >= 4 && (axi_aclk === 1'b1) != (shift_edges % 4 == axi_shift_group))
        fail($sformatf("axi_aclk %s on shift edge %0d, against scan group %0d", (axi_aclk === 1'b1) ? "pulsed" : "missed",
                       shift_edges, axi_shift_group));
      shift_edges++;
    end
  end
end
