// Eight-point DFT of one window, one bin in and one bin out per cycle, output
// n leaving 13 cycles after input bin n. One complex butterfly does both
// radix-2 passes, first bins 4 to 7 against bins 0 to 3 from a delay line,
// then the results two apart, in place. Outputs n and n + 4 come from one final
// butterfly as 32768 * U + Z and 32768 * U - Z, where for odd n the term Z is
// turned by 1 + j and multiplied by 23170, so each output is rounded once.
module sca_dft8 #(
  parameter bit INVERSE = 1'b1,
  parameter int SHIFT   = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  in_bin,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int WIDTH   = 18;
  localparam int TURNED  = WIDTH + 1;
  localparam int PRODUCT = TURNED + 15;
  localparam int FINAL   = TURNED + 1;
  localparam int DROP    = SHIFT - 15;

  // Rounding constant in units of 2^15
  localparam logic signed [FINAL-1:0] ROUND = (SHIFT > 15) ? FINAL'(1 << (SHIFT - 16)) : '0;

  // The forward transform is the inverse one with I and Q swapped on both sides
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  assign sample_re = INVERSE ? in_i : in_q;
  assign sample_im = INVERSE ? in_q : in_i;

  // Bins 0 to 3, four cycles back
  logic signed [15:0] line_re [4];
  logic signed [15:0] line_im [4];

  always_ff @(posedge clk) begin
    line_re[0] <= sample_re;
    line_im[0] <= sample_im;
    for (int k = 1; k < 4; k++) begin
      line_re[k] <= line_re[k-1];
      line_im[k] <= line_im[k-1];
    end
  end

  // Pass two and the final pairs of a window run in the eight cycles after its
  // bin 7, counted here rather than taken from the bins, so that a frame cut
  // short does not spoil the window before it.
  logic [2:0] round_q;
  logic       active_q;
  logic [2:0] round_next;
  logic       active_next;
  logic       final_pairs;

  assign round_next  = (in_bin == 3'd7) ? 3'd0 : round_q + 3'd1;
  assign active_next = (in_bin == 3'd7) || (active_q && round_q != 3'd7);

  // The butterfly's operand selects are decoded from the next round and kept
  // in registers, so that the butterfly and the turn sum after it have the
  // whole cycle. pass_two_q is set in round cycles 0 to 3 of an active
  // window, and select_q[k] in round cycle k alone.
  logic       pass_two_q;
  logic [3:0] select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_q    <= '0;
      active_q   <= 1'b0;
      pass_two_q <= 1'b0;
      select_q   <= '0;
    end else begin
      round_q    <= round_next;
      active_q   <= active_next;
      pass_two_q <= active_next && !round_next[2];
      for (int k = 0; k < 4; k++) begin
        select_q[k] <= active_next && !round_next[2] && round_next[1:0] == 2'(k);
      end
    end
  end

  assign final_pairs = active_q && round_q[2];

  // Pass one fills the plus bank with x[k] + x[k+4] and the minus bank with
  // x[k] - x[k+4]. Pass two overwrites them with U and V of each output pair.
  logic signed [WIDTH-1:0] plus_re [4];
  logic signed [WIDTH-1:0] plus_im [4];
  logic signed [WIDTH-1:0] minus_re [4];
  logic signed [WIDTH-1:0] minus_im [4];

  // Butterfly operands. In the turned pass-two cycles the second operand is
  // multiplied by j, which swaps its parts and the real outputs.
  logic                    turned;
  logic signed [WIDTH-1:0] first_re;
  logic signed [WIDTH-1:0] first_im;
  logic signed [WIDTH-1:0] second_re;
  logic signed [WIDTH-1:0] second_im;

  assign turned = select_q[2] || select_q[3];

  always_comb begin
    unique case (1'b1)
      select_q[0]: begin
        first_re  = plus_re[0];
        first_im  = plus_im[0];
        second_re = plus_re[2];
        second_im = plus_im[2];
      end
      select_q[1]: begin
        first_re  = plus_re[1];
        first_im  = plus_im[1];
        second_re = plus_re[3];
        second_im = plus_im[3];
      end
      select_q[2]: begin
        first_re  = minus_re[1];
        first_im  = minus_im[1];
        second_re = minus_im[3];
        second_im = minus_re[3];
      end
      select_q[3]: begin
        first_re  = minus_re[0];
        first_im  = minus_im[0];
        second_re = minus_im[2];
        second_im = minus_re[2];
      end
      default: begin
        first_re  = WIDTH'(line_re[3]);
        first_im  = WIDTH'(line_im[3]);
        second_re = WIDTH'(sample_re);
        second_im = WIDTH'(sample_im);
      end
    endcase
  end

  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic signed [WIDTH-1:0] difference_re;
  logic signed [WIDTH-1:0] difference_im;
  logic signed [WIDTH-1:0] upper_re;
  logic signed [WIDTH-1:0] upper_im;
  logic signed [WIDTH-1:0] lower_re;
  logic signed [WIDTH-1:0] lower_im;

  assign sum_re        = first_re + second_re;
  assign sum_im        = first_im + second_im;
  assign difference_re = first_re - second_re;
  assign difference_im = first_im - second_im;

  assign upper_re = turned ? difference_re : sum_re;
  assign upper_im = sum_im;
  assign lower_re = turned ? sum_re : difference_re;
  assign lower_im = difference_im;

  // Bank writes: pass one at bins 4 to 7, pass two in round cycles 0 to 3
  logic [3:0] pass_one_write;
  logic [3:0] pass_two_write;
  logic [3:0] plus_enable;
  logic [3:0] minus_enable;

  for (genvar k = 0; k < 4; k++) begin : g_write
    assign pass_one_write[k] = in_bin == 3'(k + 4);
    assign pass_two_write[k] = select_q[k];
  end

  assign plus_enable[0]  = pass_one_write[0] || pass_two_write[0];
  assign plus_enable[1]  = pass_one_write[1] || pass_two_write[1];
  assign plus_enable[2]  = pass_one_write[2] || pass_two_write[0];
  assign plus_enable[3]  = pass_one_write[3] || pass_two_write[1];
  assign minus_enable[0] = pass_one_write[0];
  assign minus_enable[1] = pass_one_write[1] || pass_two_write[2];
  assign minus_enable[2] = pass_one_write[2] || pass_two_write[3];
  assign minus_enable[3] = pass_one_write[3] || pass_two_write[3];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic plus_clock;
    logic minus_clock;

    sca_clock_gate u_plus_gate (
      .clk        (clk),
      .enable     (plus_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (plus_clock)
    );

    sca_clock_gate u_minus_gate (
      .clk        (clk),
      .enable     (minus_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (minus_clock)
    );

    logic signed [WIDTH-1:0] plus_word_re;
    logic signed [WIDTH-1:0] plus_word_im;
    logic signed [WIDTH-1:0] minus_word_re;
    logic signed [WIDTH-1:0] minus_word_im;

    // U2 and V2 go where a2 and a3 were, U1 where b2 was
    always_ff @(posedge plus_clock) begin
      if (k >= 2 && pass_two_q) begin
        plus_word_re <= lower_re;
        plus_word_im <= lower_im;
      end else begin
        plus_word_re <= upper_re;
        plus_word_im <= upper_im;
      end
    end

    always_ff @(posedge minus_clock) begin
      if (k == 2 && pass_two_q) begin
        minus_word_re <= upper_re;
        minus_word_im <= upper_im;
      end else begin
        minus_word_re <= lower_re;
        minus_word_im <= lower_im;
      end
    end

    assign plus_re[k]  = plus_word_re;
    assign plus_im[k]  = plus_word_im;
    assign minus_re[k] = minus_word_re;
    assign minus_im[k] = minus_word_im;
  end

  // Parts of (1 + j)V come from the sum and difference of the parts of V.
  // V3 is in the bank at minus_re[1] and minus_im[1] in round cycle 4. V1 is
  // the butterfly's upper output of round cycle 2, (m1re - m3im) + j(m1im +
  // m3re) from the pass-one words m1 and m3 of the minus bank, so its turn is
  // taken from those four words in one sum rather than after the butterfly,
  // which keeps the operand selects and the butterfly's carry off this path.
  // Pass-one words lie within 17 bits, so no sum here wraps.
  logic                     turn_enable;
  logic                     turn_clock;
  logic signed [TURNED-1:0] turn_sum_next;
  logic signed [TURNED-1:0] turn_difference_next;
  logic signed [TURNED-1:0] turn_sum_q;
  logic signed [TURNED-1:0] turn_difference_q;

  assign turn_enable = active_q && (round_q == 3'd2 || round_q == 3'd4);

  always_comb begin
    if (round_q[2]) begin
      turn_sum_next        = TURNED'(minus_re[1]) + TURNED'(minus_im[1]);
      turn_difference_next = TURNED'(minus_re[1]) - TURNED'(minus_im[1]);
    end else begin
      turn_sum_next        = TURNED'(minus_re[1]) + TURNED'(minus_im[1])
                           + TURNED'(minus_re[3]) - TURNED'(minus_im[3]);
      turn_difference_next = TURNED'(minus_re[1]) - TURNED'(minus_im[1])
                           - TURNED'(minus_re[3]) - TURNED'(minus_im[3]);
    end
  end

  sca_clock_gate u_turn_gate (
    .clk        (clk),
    .enable     (turn_enable),
    .test_enable(scan_en),
    .gated_clk  (turn_clock)
  );

  always_ff @(posedge turn_clock) begin
    turn_sum_q        <= turn_sum_next;
    turn_difference_q <= turn_difference_next;
  end

  // Products by 23170, the difference in round cycles 3 and 5, the sum in 4
  // and 6.
  // Shifts and adds map smaller here than the generic multiplier.
  logic signed [PRODUCT-1:0] factor;
  logic signed [PRODUCT-1:0] product;
  logic                      difference_clock;
  logic                      sum_clock;
  logic signed [PRODUCT-1:0] product_difference_q;
  logic signed [PRODUCT-1:0] product_sum_q;

  assign factor  = PRODUCT'(round_q[0] ? turn_difference_q : turn_sum_q);
  assign product = (factor <<< 14) + (factor <<< 13) - (factor <<< 11)
                 + (factor <<< 9) + (factor <<< 7) + (factor <<< 1);

  sca_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (active_q && (round_q == 3'd3 || round_q == 3'd5)),
    .test_enable(scan_en),
    .gated_clk  (difference_clock)
  );

  sca_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (active_q && (round_q == 3'd4 || round_q == 3'd6)),
    .test_enable(scan_en),
    .gated_clk  (sum_clock)
  );

  always_ff @(posedge difference_clock) begin
    product_difference_q <= product;
  end

  always_ff @(posedge sum_clock) begin
    product_sum_q <= product;
  end

  // Final pair n in round cycle 4 + n, with Z equal to 32768 V0,
  // 23170 (1 + j)V1, 32768 jV2 and 23170 (1 + j)jV3
  logic signed [WIDTH-1:0]   base_re;
  logic signed [WIDTH-1:0]   base_im;
  logic signed [PRODUCT-1:0] scaled_re;
  logic signed [PRODUCT-1:0] scaled_im;
  logic                      swap;

  assign swap = round_q[1];

  always_comb begin
    case (round_q[1:0])
      2'd0: begin
        base_re   = plus_re[0];
        base_im   = plus_im[0];
        scaled_re = PRODUCT'(plus_re[1]) <<< 15;
        scaled_im = PRODUCT'(plus_im[1]) <<< 15;
      end
      2'd1: begin
        base_re   = minus_re[2];
        base_im   = minus_im[2];
        scaled_re = product_difference_q;
        scaled_im = product_sum_q;
      end
      2'd2: begin
        base_re   = plus_re[2];
        base_im   = plus_im[2];
        scaled_re = PRODUCT'(plus_im[3]) <<< 15;
        scaled_im = PRODUCT'(plus_re[3]) <<< 15;
      end
      default: begin
        base_re   = minus_re[3];
        base_im   = minus_im[3];
        scaled_re = product_sum_q;
        scaled_im = product_difference_q;
      end
    endcase
  end

  // Only the high part of Z is added. Its low 15 bits, with those of the
  // rounding constant, give a carry into the sum and a borrow from the
  // difference.
  function automatic logic [2*FINAL-1:0] final_pair(
    input logic signed [WIDTH-1:0]   base,
    input logic signed [PRODUCT-1:0] scaled
  );
    logic signed [FINAL-1:0] high;
    logic [14:0]             low;
    logic                    carry;
    logic                    borrow;
    logic signed [FINAL-1:0] rounded;
    logic signed [FINAL-1:0] plus;
    logic signed [FINAL-1:0] minus;
    high = FINAL'(scaled >>> 15);
    low  = scaled[14:0];
    if (SHIFT > 15) begin
      carry  = 1'b0;
      borrow = low != '0;
    end else begin
      carry  = low[14];
      borrow = low[14] && low[13:0] != '0;
    end
    rounded = FINAL'(base) + ROUND;
    plus    = rounded + high + FINAL'(carry);
    minus   = rounded + ~high + FINAL'(!borrow);
    return {plus, minus};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [FINAL-1:0] value);
    logic signed [FINAL-DROP-1:0] shifted;
    shifted = (FINAL-DROP)'(value >>> DROP);
    if (shifted > 32767) begin
      return 16'sh7fff;
    end else if (shifted < -32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  logic signed [FINAL-1:0] plus_out_re;
  logic signed [FINAL-1:0] plus_out_im;
  logic signed [FINAL-1:0] minus_out_re;
  logic signed [FINAL-1:0] minus_out_im;
  logic [15:0]             early_re;
  logic [15:0]             early_im;
  logic [15:0]             late_re;
  logic [15:0]             late_im;

  assign {plus_out_re, minus_out_re} = final_pair(base_re, scaled_re);
  assign {plus_out_im, minus_out_im} = final_pair(base_im, scaled_im);

  // Pairs 2 and 3 take the real part of Z negated, which swaps their real outputs
  assign early_re = swap ? saturate(minus_out_re) : saturate(plus_out_re);
  assign late_re  = swap ? saturate(plus_out_re) : saturate(minus_out_re);
  assign early_im = saturate(plus_out_im);
  assign late_im  = saturate(minus_out_im);

  // Outputs n + 4 wait four cycles
  logic [15:0] wait_re [4];
  logic [15:0] wait_im [4];
  logic [15:0] out_re;
  logic [15:0] out_im;

  always_ff @(posedge clk) begin
    wait_re[0] <= late_re;
    wait_im[0] <= late_im;
    for (int k = 1; k < 4; k++) begin
      wait_re[k] <= wait_re[k-1];
      wait_im[k] <= wait_im[k-1];
    end
    out_re <= final_pairs ? early_re : wait_re[3];
    out_im <= final_pairs ? early_im : wait_im[3];
  end

  assign out_i = INVERSE ? out_re : out_im;
  assign out_q = INVERSE ? out_im : out_re;

endmodule
