// Eight-branch polyphase filter over the last TAPS frames. The samples of the
// same position in earlier frames come from one two-port macro per frame,
// written at {frame parity, p} and read at the other parity, and macro h + 1
// takes the word that macro h gave out. Reads go out four cycles ahead of the
// sample, so the filter never waits, and the result leaves two cycles later.
module sca_polyphase #(
  parameter int TAPS      = sca_pkg::TAPS,
  parameter int RESET_TAP = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  busy,

  input  logic [4:0]            lookahead_pos,
  input  logic                  lookahead_parity,
  input  logic                  select_start,
  input  logic                  select_swap,
  input  logic [15:0]           sample_i,
  input  logic [15:0]           sample_q,
  output logic [15:0]           result_i,
  output logic [15:0]           result_q,

  input  logic [8*TAPS*16-1:0]  proto_shadow,
  output logic                  commit_done,

  input  logic                  bist_en,
  input  logic [TAPS-2:0]       bist_men,
  input  logic [TAPS-2:0]       bist_wen,
  input  logic [TAPS-2:0]       bist_ren,
  input  logic [(TAPS-1)*8-1:0] bist_addr,
  input  logic [TAPS-2:0]       bist_data,
  output logic [(TAPS-1)*32-1:0] mem_rdata
);

  localparam int PAST = TAPS - 1;

  // Position pipeline, from the read address to the write address
  logic       functional_q;
  logic [4:0] read_pos_q;
  logic       read_parity_q;
  logic [4:0] wait_pos_q;
  logic       wait_parity_q;
  logic [4:0] select_pos_q;
  logic       select_parity_q;
  logic [4:0] write_pos_q;
  logic       write_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_q    <= 1'b0;
      read_pos_q      <= '0;
      read_parity_q   <= 1'b0;
      wait_pos_q      <= '0;
      wait_parity_q   <= 1'b0;
      select_pos_q    <= '0;
      select_parity_q <= 1'b0;
      write_pos_q     <= '0;
      write_parity_q  <= 1'b0;
    end else begin
      functional_q    <= !busy;
      read_pos_q      <= lookahead_pos;
      read_parity_q   <= lookahead_parity;
      wait_pos_q      <= read_pos_q;
      wait_parity_q   <= read_parity_q;
      select_pos_q    <= wait_pos_q;
      select_parity_q <= wait_parity_q;
      write_pos_q     <= select_pos_q;
      write_parity_q  <= select_parity_q;
    end
  end

  // Active prototype, copied from the shadow set at a frame start. The gate
  // also opens during reset, so that simulators that see no falling edge on
  // rst_n at time zero still load the reset prototype.
  logic        copy;
  logic        active_clock;
  logic [15:0] active [8*TAPS];
  logic [1:0]  copied_q;

  assign copy = select_start && select_swap;

  sca_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (copy || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8 * TAPS; index++) begin
        active[index] <= (index / 8 == RESET_TAP) ? 16'd16384 : 16'd0;
      end
    end else begin
      for (int index = 0; index < 8 * TAPS; index++) begin
        active[index] <= proto_shadow[index*16 +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copied_q <= '0;
    end else begin
      copied_q <= {copied_q[0], copy};
    end
  end

  assign commit_done = |copied_q;

  // Branch coefficients, one cycle ahead of the sample. In the copy cycle the
  // active set still holds the old values, so position 0 takes the shadow.
  logic signed [15:0] coefficient_q [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (copy) begin
        coefficient_q[tap] <= proto_shadow[tap*8*16 +: 16];
      end else begin
        coefficient_q[tap] <= active[tap*8 + 32'(select_pos_q[2:0])];
      end
    end
  end

  // History macros and read capture
  logic [31:0] history_q [PAST];
  logic [31:0] read_data [PAST];
  logic [31:0] rdata_q [PAST];

  for (genvar h = 0; h < PAST; h++) begin : g_history
    logic [31:0] write_data;

    if (h == 0) begin : g_newest
      assign write_data = {sample_q, sample_i};
    end else begin : g_older
      assign write_data = history_q[h-1];
    end

    sca_sram_2p u_history (
      .clk          (clk),
      .write_enable (functional_q),
      .write_address({2'b00, write_parity_q, write_pos_q}),
      .write_data   (write_data),
      .read_enable  (functional_q),
      .read_address ({2'b00, !read_parity_q, read_pos_q}),
      .read_data    (read_data[h]),
      .bist_en      (bist_en),
      .bist_men     (bist_men[h]),
      .bist_wen     (bist_wen[h]),
      .bist_ren     (bist_ren[h]),
      .bist_addr    (bist_addr[h*8 +: 8]),
      .bist_data    (bist_data[h])
    );

    // Capture right at the macro, then a second register across the strips
    always_ff @(posedge clk) begin
      rdata_q[h]   <= read_data[h];
      history_q[h] <= rdata_q[h];
    end

    assign mem_rdata[h*32 +: 32] = rdata_q[h];
  end

  // Products, one 16 x 16 multiply per tap and part
  localparam int PRODUCT = 32;
  localparam int TOTAL   = PRODUCT + $clog2(TAPS);

  logic signed [15:0]        term_i [TAPS];
  logic signed [15:0]        term_q [TAPS];
  logic signed [PRODUCT-1:0] product_i [TAPS];
  logic signed [PRODUCT-1:0] product_q [TAPS];

  always_comb begin
    term_i[0] = sample_i;
    term_q[0] = sample_q;
    for (int tap = 1; tap < TAPS; tap++) begin
      term_i[tap] = history_q[tap-1][15:0];
      term_q[tap] = history_q[tap-1][31:16];
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product_i[tap] <= coefficient_q[tap] * term_i[tap];
      product_q[tap] <= coefficient_q[tap] * term_q[tap];
    end
  end

  // Sum, round and saturate. Up to four registered products and the rounding
  // constant are added in one stage, which fits the cycle as a carry-save sum.
  function automatic logic [15:0] round_saturate(input logic signed [TOTAL-1:0] total);
    logic signed [TOTAL-15:0] shifted;
    shifted = (TOTAL-14)'(total >>> 14);
    if (shifted > 32767) begin
      return 16'sh7fff;
    end else if (shifted < -32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    logic signed [TOTAL-1:0] total_i;
    logic signed [TOTAL-1:0] total_q;
    total_i = TOTAL'(1 <<< 13);
    total_q = TOTAL'(1 <<< 13);
    for (int tap = 0; tap < TAPS; tap++) begin
      total_i = total_i + TOTAL'(product_i[tap]);
      total_q = total_q + TOTAL'(product_q[tap]);
    end
    result_i <= round_saturate(total_i);
    result_q <= round_saturate(total_q);
  end

endmodule
