// Scan shift through every chain of an sca netlist
`timescale 1ns / 1ps

module shift_tb;

  // Chain table and a tap on every chain cell, written from the chain
  // description: CHAINS, MAX_LENGTH, CHAIN_GROUP, CHAIN_LENGTH, CHAIN_IN,
  // CHAIN_OUT and cell_q (bit p is the cell p places from scan_in).
  `include "shift_chains.svh"

  localparam int GROUPS = 4;
  localparam int SCAN_PORTS = 32;
  localparam real PERIOD_NS = 10.0;

  // A load shifts every chain a few more times than the longest is long.
  // The first load is 0011 repeated, the second a walking one, and each
  // code load then leaves bit k of (chain, position) in every cell, so that
  // every cell of the design holds a pattern of its own by the last of them.
  // A load of zeros flushes the last code out.
  localparam int LOAD = MAX_LENGTH + 8;
  localparam int POSITION_BITS = $clog2(MAX_LENGTH + 1);
  localparam int CODE_LOADS = POSITION_BITS + $clog2(CHAINS);
  localparam int LOADS = 2 + CODE_LOADS + 1;

  logic                  core_clk = 1'b0;
  logic                  rst_n;
  logic                  test_mode;
  logic                  scan_en;
  logic                  tck;
  logic                  tdr_rst_n;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  always #(PERIOD_NS / 2) core_clk = !core_clk;

  sca dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .in_valid   (1'b0),
    .in_frame   (1'b0),
    .in_slot    (5'd0),
    .in_i       (12'd0),
    .in_q       (12'd0),
    .out_valid  (),
    .out_frame  (),
    .out_slot   (),
    .out_i      (),
    .out_q      (),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .axi_aclk   (),
    .axi_awaddr (12'd0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata  (32'd0),
    .axi_wstrb  (4'd0),
    .axi_wvalid (1'b0),
    .axi_wready (),
    .axi_bresp  (),
    .axi_bvalid (),
    .axi_bready (1'b0),
    .axi_araddr (12'd0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata  (),
    .axi_rresp  (),
    .axi_rvalid (),
    .axi_rready (1'b0),
    .tck        (tck),
    .tdr_rst_n  (tdr_rst_n),
    .tdr_sel    (1'b0),
    .tdr_capture(1'b0),
    .tdr_shift  (1'b0),
    .tdr_update (1'b0),
    .tdr_tdi    (1'b0),
    .tdr_tdo    ()
  );

  // Bit that a chain takes at its shift n, counted from 1
  function automatic logic stream_bit(int chain, int shift);
    int load;
    int position;
    int code;
    load = (shift - 1) / LOAD;
    position = (load + 1) * LOAD - shift + 1;
    code = position | (chain << POSITION_BITS);
    if (load == 0) begin
      return 1'(((shift + chain) / 2) % 2);
    end
    if (load == 1) begin
      return position == 1 + (chain * 37) % CHAIN_LENGTH[chain];
    end
    if (load < 2 + CODE_LOADS) begin
      return 1'((code >> (load - 2)) & 1);
    end
    return 1'b0;
  endfunction

  int shifts[CHAINS];
  int errors = 0;
  int port_checks = 0;
  int cell_checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("shift_tb: %s", text);
    end
  endfunction

  function automatic void check_cells();
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        expected = stream_bit(chain, shifts[chain] - position + 1);
        cell_checks++;
        if (cell_q[chain][position] !== expected) begin
          fail($sformatf("chain %0d cell %0d holds %b after shift %0d, expected %b",
                         chain, position, cell_q[chain][position], shifts[chain], expected));
        end
      end
    end
  endfunction

  initial begin
    logic [SCAN_PORTS-1:0] held_out;
    logic                  expected;
    int                    group;

    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    tdr_rst_n = 1'b0;
    tck = 1'b0;
    scan_in = '0;
    repeat (2) @(negedge core_clk);
    rst_n = 1'b1;
    tdr_rst_n = 1'b1;

    // The shift-phase counter clears while scan_en is low, so group 0
    // takes the first edge after it rises.
    repeat (4) @(negedge core_clk);
    scan_en = 1'b1;

    for (int tick = 0; tick < GROUPS * LOAD * LOADS; tick++) begin
      group = tick % GROUPS;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_GROUP[chain] == group) begin
          scan_in[CHAIN_IN[chain]] = stream_bit(chain, shifts[chain] + 1);
        end
      end
      held_out = scan_out;
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_GROUP[chain] == group) begin
          shifts[chain]++;
          if (shifts[chain] >= CHAIN_LENGTH[chain]) begin
            expected = stream_bit(chain, shifts[chain] - CHAIN_LENGTH[chain] + 1);
            port_checks++;
            if (scan_out[CHAIN_OUT[chain]] !== expected) begin
              fail($sformatf("scan_out[%0d] is %b after shift %0d of chain %0d, expected %b",
                             CHAIN_OUT[chain], scan_out[CHAIN_OUT[chain]], shifts[chain], chain, expected));
            end
          end
        end else if (scan_out[CHAIN_OUT[chain]] !== held_out[CHAIN_OUT[chain]]) begin
          fail($sformatf("scan_out[%0d] of group %0d changed on an edge of group %0d",
                         CHAIN_OUT[chain], CHAIN_GROUP[chain], group));
        end
      end

      if ((tick + 1) % (GROUPS * LOAD) == 0) begin
        check_cells();
      end
    end

    $display("shift_tb: %0d chains, %0d shifts each, %0d port and %0d cell comparisons",
             CHAINS, LOAD * LOADS, port_checks, cell_checks);
    if (errors == 0 && port_checks > 0 && cell_checks > 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
