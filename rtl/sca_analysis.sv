// Analysis bank: the polyphase analysis filter over the last TAPS frames,
// then the 8-point FFT of each window. The stream leaves 16 cycles after it
// enters, in the same position order, with the side band alongside. A set
// analysis swap bit copies the shadow prototype at the stream start, which is
// where the filter selects its first coefficients.
module sca_analysis
  import sca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 mixer_start,
  input  logic [4:0]           mixer_pos,
  input  logic [15:0]          mixer_i,
  input  logic [15:0]          mixer_q,
  input  logic [10:0]          mixer_side,

  input  logic                 busy,
  input  logic [8*TAPS*16-1:0] proto_shadow,

  input  logic                 bist_en,
  input  logic [HIST-1:0]      bist_men,
  input  logic [HIST-1:0]      bist_wen,
  input  logic [HIST-1:0]      bist_ren,
  input  logic [HIST*8-1:0]    bist_addr,
  input  logic [HIST-1:0]      bist_data,

  output logic                 analysis_start,
  output logic [4:0]           analysis_pos,
  output logic [15:0]          analysis_i,
  output logic [15:0]          analysis_q,
  output logic [10:0]          analysis_side,
  output logic                 commit_done,
  output logic [HIST*32-1:0]   mem_rdata
);

  // Filter sample at cycle 1, filter out and FFT in at FILTERED
  localparam int FILTERED = 3;
  localparam int LATENCY  = FILTERED + 13;

  // Start and side band delay
  logic [LATENCY:1]       start_q;
  logic [LATENCY:1][10:0] side_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
      side_q  <= '0;
    end else begin
      start_q <= {start_q[LATENCY-1:1], mixer_start};
      side_q  <= {side_q[LATENCY-1:1], mixer_side};
    end
  end

  // History reads are issued for the position three samples ahead. Positions
  // run in order except after an off-time frame start, and every window is
  // held invalid for that frame and the next ones, so a missed guess there
  // never shows at the output.
  logic       parity_q;
  logic       parity;
  logic [5:0] ahead;

  assign parity = parity_q ^ mixer_start;
  assign ahead  = 6'(mixer_pos) + 6'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
    end else begin
      parity_q <= parity;
    end
  end

  // Input register
  logic [15:0] sample_i_q;
  logic [15:0] sample_q_q;

  always_ff @(posedge clk) begin
    sample_i_q <= mixer_i;
    sample_q_q <= mixer_q;
  end

  // Polyphase filter
  logic [15:0] filtered_i;
  logic [15:0] filtered_q;

  sca_polyphase #(
    .TAPS     (TAPS),
    .RESET_TAP(TAPS - 1)
  ) u_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .lookahead_pos   (ahead[4:0]),
    .lookahead_parity(parity ^ ahead[5]),
    .select_start    (mixer_start),
    .select_swap     (mixer_side[9]),
    .sample_i        (sample_i_q),
    .sample_q        (sample_q_q),
    .result_i        (filtered_i),
    .result_q        (filtered_q),
    .proto_shadow    (proto_shadow),
    .commit_done     (commit_done),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .mem_rdata       (mem_rdata)
  );

  // FFT
  logic [2:0] bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_q <= '0;
    end else begin
      bin_q <= start_q[FILTERED-1] ? 3'd0 : bin_q + 3'd1;
    end
  end

  sca_dft8 #(
    .INVERSE(1'b0),
    .SHIFT  (15)
  ) u_fft (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .in_bin (bin_q),
    .in_i   (filtered_i),
    .in_q   (filtered_q),
    .out_i  (analysis_i),
    .out_q  (analysis_q)
  );

  // Output position
  logic [4:0] out_pos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pos_q <= '0;
    end else begin
      out_pos_q <= start_q[LATENCY-1] ? 5'd0 : out_pos_q + 5'd1;
    end
  end

  assign analysis_start = start_q[LATENCY];
  assign analysis_side  = side_q[LATENCY];
  assign analysis_pos   = out_pos_q;

endmodule
