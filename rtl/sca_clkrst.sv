// Clock and reset generation for the block. The four scan group gates open on
// every core_clk edge in functional mode and in capture, and in shift each
// opens on the edges where the shift-phase counter equals its group number.
// axi_clk is core_clk gated on every second edge by a divider, and the TDR
// flops run on tck, or on group 2 in test mode. None of these flops are scanned.
module sca_clkrst (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       tck,
  input  logic       tdr_rst_n,
  output logic [3:0] clk_group,
  output logic       axi_clk,
  output logic       axi_aclk,
  output logic       tdr_clk,
  output logic       rst_core_n,
  output logic       rst_tdr_n
);

  logic [1:0] shift_phase;
  logic [3:0] group_enable;
  logic       divider_reset_n;
  logic       divider;
  logic       axi_enable;
  logic       core_reset_sync_n;
  logic       tdr_reset_sync_n;

  // Shift phase
  always_ff @(posedge core_clk) begin
    if (!scan_en) begin
      shift_phase <= 2'd0;
    end else begin
      shift_phase <= shift_phase + 2'd1;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_enable[g] = !scan_en || (shift_phase == 2'(g));
    end
  end

  // Scan group gates
  sca_clock_gate u_group_gate_0 (
    .clk        (core_clk),
    .enable     (group_enable[0]),
    .test_enable(1'b0),
    .gated_clk  (clk_group[0])
  );

  sca_clock_gate u_group_gate_1 (
    .clk        (core_clk),
    .enable     (group_enable[1]),
    .test_enable(1'b0),
    .gated_clk  (clk_group[1])
  );

  sca_clock_gate u_group_gate_2 (
    .clk        (core_clk),
    .enable     (group_enable[2]),
    .test_enable(1'b0),
    .gated_clk  (clk_group[2])
  );

  sca_clock_gate u_group_gate_3 (
    .clk        (core_clk),
    .enable     (group_enable[3]),
    .test_enable(1'b0),
    .gated_clk  (clk_group[3])
  );

  // AXI clock divider
  // The divider is cleared synchronously and never asynchronously, so that an
  // assertion of rst_n cannot cut a pulse of the forwarded axi_aclk short. The
  // synchronised reset also closes the gate directly, one edge before the
  // divider itself is cleared.
  sca_sync u_divider_reset_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (divider_reset_n)
  );

  always_ff @(posedge core_clk) begin
    if (!divider_reset_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  assign axi_enable = test_mode ? group_enable[3] : (divider && divider_reset_n);

  sca_clock_gate u_axi_gate (
    .clk        (core_clk),
    .enable     (axi_enable),
    .test_enable(1'b0),
    .gated_clk  (axi_clk)
  );

  assign axi_aclk = axi_clk;

  // TDR clock
  sca_clock_mux u_tck_mux (
    .clk0   (tck),
    .clk1   (clk_group[2]),
    .select (test_mode),
    .clk_out(tdr_clk)
  );

  // Reset synchronisers
  sca_sync u_core_reset_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (core_reset_sync_n)
  );

  sca_sync u_tdr_reset_sync (
    .clk  (tdr_clk),
    .rst_n(tdr_rst_n),
    .d    (1'b1),
    .q    (tdr_reset_sync_n)
  );

  assign rst_core_n = test_mode ? rst_n : core_reset_sync_n;
  assign rst_tdr_n  = test_mode ? tdr_rst_n : tdr_reset_sync_n;

endmodule
