// Phase aligner: complex multiply of each stored sample by its position's
// correction in Q2.14, rounded by 2^10 and saturated to 16 bits. We use three
// multiplies, k1 = c(a + b), k2 = a(d - c) and k3 = b(c + d), form their
// factors in the first stage, register the products in the second and add them
// in the third, so the phase stream leaves three cycles after the store stream.
module sca_phase (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             store_start,
  input  logic [4:0]       store_pos,
  input  logic [11:0]      store_i,
  input  logic [11:0]      store_q,
  input  logic [10:0]      store_side,
  input  logic [32*32-1:0] correction,

  output logic             phase_start,
  output logic [4:0]       phase_pos,
  output logic [15:0]      phase_i,
  output logic [15:0]      phase_q,
  output logic [10:0]      phase_side
);

  // Stream control, three stages
  logic [2:0]  start_q;
  logic [4:0]  pos_q [3];
  logic [10:0] side_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
      for (int s = 0; s < 3; s++) begin
        pos_q[s]  <= '0;
        side_q[s] <= '0;
      end
    end else begin
      start_q   <= {start_q[1:0], store_start};
      pos_q[0]  <= store_pos;
      side_q[0] <= store_side;
      for (int s = 1; s < 3; s++) begin
        pos_q[s]  <= pos_q[s-1];
        side_q[s] <= side_q[s-1];
      end
    end
  end

  assign phase_start = start_q[2];
  assign phase_pos   = pos_q[2];
  assign phase_side  = side_q[2];

  // Correction of the next position, looked up a cycle ahead so that the
  // factor sums do not follow the 32-way select. After an off-time frame
  // start the guess is wrong for position 0 only, and that frame is invalid
  // in every window.
  logic [4:0]         next_pos;
  logic signed [15:0] correction_i_q;
  logic signed [15:0] correction_q_q;

  assign next_pos = store_pos + 5'd1;

  always_ff @(posedge clk) begin
    correction_i_q <= correction[next_pos*32 +: 16];
    correction_q_q <= correction[next_pos*32 + 16 +: 16];
  end

  // Factors
  logic signed [11:0] sample_i_q;
  logic signed [11:0] sample_q_q;
  logic signed [12:0] sample_sum_q;
  logic signed [15:0] correction_real_q;
  logic signed [16:0] correction_difference_q;
  logic signed [16:0] correction_sum_q;

  always_ff @(posedge clk) begin
    sample_i_q              <= store_i;
    sample_q_q              <= store_q;
    sample_sum_q            <= 13'(signed'(store_i)) + 13'(signed'(store_q));
    correction_real_q       <= correction_i_q;
    correction_difference_q <= 17'(correction_q_q) - 17'(correction_i_q);
    correction_sum_q        <= 17'(correction_i_q) + 17'(correction_q_q);
  end

  // Products, kept to the 29 bits that hold both results
  logic signed [28:0] product_common;
  logic signed [28:0] product_real;
  logic signed [28:0] product_imaginary;

  always_ff @(posedge clk) begin
    product_common    <= sample_sum_q * correction_real_q;
    product_real      <= correction_sum_q * sample_q_q;
    product_imaginary <= correction_difference_q * sample_i_q;
  end

  // Sums, rounding and saturation
  function automatic logic [15:0] round_saturate(input logic signed [28:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((value + 29'sd512) >>> 10);
    if (rounded > 19'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    phase_i <= round_saturate(product_common - product_real);
    phase_q <= round_saturate(product_common + product_imaginary);
  end

endmodule
