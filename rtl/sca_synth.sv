// Synthesis bank: the 8-point IFFT of each window, then the polyphase
// synthesis filter over the last TAPS frames. The stream leaves 16 cycles
// after it enters, in the same position order, with the side band alongside.
// A set synthesis swap bit copies the shadow prototype when its frame start
// reaches the filter.
module sca_synth
  import sca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 phase_start,
  input  logic [4:0]           phase_pos,
  input  logic [15:0]          phase_i,
  input  logic [15:0]          phase_q,
  input  logic [10:0]          phase_side,

  input  logic                 busy,
  input  logic [8*TAPS*16-1:0] proto_shadow,

  input  logic                 bist_en,
  input  logic [HIST-1:0]      bist_men,
  input  logic [HIST-1:0]      bist_wen,
  input  logic [HIST-1:0]      bist_ren,
  input  logic [HIST*8-1:0]    bist_addr,
  input  logic [HIST-1:0]      bist_data,

  output logic                 synth_start,
  output logic [4:0]           synth_pos,
  output logic [15:0]          synth_i,
  output logic [15:0]          synth_q,
  output logic [10:0]          synth_side,
  output logic                 commit_done,
  output logic [HIST*32-1:0]   mem_rdata
);

  // Input register at cycle 1, IFFT out and filter sample at 14
  localparam int TRANSFORM = 14;
  localparam int LATENCY   = TRANSFORM + 2;
  localparam int LOOKAHEAD = TRANSFORM - 4;
  localparam int SELECT    = TRANSFORM - 1;

  // Start and side band delay
  logic [LATENCY:1]       start_q;
  logic [LATENCY:1][10:0] side_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
      side_q  <= '0;
    end else begin
      start_q <= {start_q[LATENCY-1:1], phase_start};
      side_q  <= {side_q[LATENCY-1:1], phase_side};
    end
  end

  // Input register
  logic [2:0]  bin_q;
  logic [15:0] sample_i_q;
  logic [15:0] sample_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_q <= '0;
    end else begin
      bin_q <= phase_pos[2:0];
    end
  end

  always_ff @(posedge clk) begin
    sample_i_q <= phase_i;
    sample_q_q <= phase_q;
  end

  // IFFT
  logic [15:0] transform_i;
  logic [15:0] transform_q;

  sca_dft8 #(
    .INVERSE(1'b1),
    .SHIFT  (18)
  ) u_ifft (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .in_bin (bin_q),
    .in_i   (sample_i_q),
    .in_q   (sample_q_q),
    .out_i  (transform_i),
    .out_q  (transform_q)
  );

  // Positions for the history reads and the output
  logic [4:0] lookahead_pos_q;
  logic       lookahead_parity_q;
  logic [4:0] out_pos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_pos_q    <= '0;
      lookahead_parity_q <= 1'b0;
      out_pos_q          <= '0;
    end else begin
      lookahead_pos_q    <= start_q[LOOKAHEAD-1] ? 5'd0 : lookahead_pos_q + 5'd1;
      lookahead_parity_q <= lookahead_parity_q ^ start_q[LOOKAHEAD-1];
      out_pos_q          <= start_q[LATENCY-1] ? 5'd0 : out_pos_q + 5'd1;
    end
  end

  // Polyphase filter
  sca_polyphase #(
    .TAPS     (TAPS),
    .RESET_TAP(0)
  ) u_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .lookahead_pos   (lookahead_pos_q),
    .lookahead_parity(lookahead_parity_q),
    .select_start    (start_q[SELECT]),
    .select_swap     (side_q[SELECT][8]),
    .sample_i        (transform_i),
    .sample_q        (transform_q),
    .result_i        (synth_i),
    .result_q        (synth_q),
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

  assign synth_start = start_q[LATENCY];
  assign synth_side  = side_q[LATENCY];
  assign synth_pos   = out_pos_q;

endmodule
