// Eight-point DFT of one window, one bin in and one bin out per cycle, output
// n leaving 12 cycles after input bin n. As bins 4 to 7 arrive we fold them
// with bins 0 to 3 into sums and differences, and the folded window moves to
// a second bank that the output side reads for the next eight cycles. Output n
// is 32768 * P + 23170 * Q, where P and Q are sums of folded bins turned by
// powers of j, so the only multiply is by the constant and we round once.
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

  localparam int FOLD  = 17;
  localparam int WIDE  = 19;
  localparam int TOTAL = 36;

  localparam logic signed [15:0] ROOT_HALF = 16'sd23170;

  // a + j^quarter * b
  function automatic logic [2*WIDE-1:0] add_turned(
    input logic signed [WIDE-1:0] a_re,
    input logic signed [WIDE-1:0] a_im,
    input logic signed [WIDE-1:0] b_re,
    input logic signed [WIDE-1:0] b_im,
    input logic [1:0]             quarter
  );
    logic signed [WIDE-1:0] re;
    logic signed [WIDE-1:0] im;
    case (quarter)
      2'd0: begin
        re = a_re + b_re;
        im = a_im + b_im;
      end
      2'd1: begin
        re = a_re - b_im;
        im = a_im + b_re;
      end
      2'd2: begin
        re = a_re - b_re;
        im = a_im - b_im;
      end
      default: begin
        re = a_re + b_im;
        im = a_im - b_re;
      end
    endcase
    return {im, re};
  endfunction

  // Folding
  logic [7:0][FOLD-1:0]   fold_i;
  logic [7:0][FOLD-1:0]   fold_q;
  logic signed [FOLD-1:0] sample_i;
  logic signed [FOLD-1:0] sample_q;
  logic signed [FOLD-1:0] sum_i;
  logic signed [FOLD-1:0] sum_q;
  logic signed [FOLD-1:0] difference_i;
  logic signed [FOLD-1:0] difference_q;
  logic [2:0]             partner;

  assign partner      = {1'b0, in_bin[1:0]};
  assign sample_i     = FOLD'(signed'(in_i));
  assign sample_q     = FOLD'(signed'(in_q));
  assign sum_i        = signed'(fold_i[partner]) + sample_i;
  assign sum_q        = signed'(fold_q[partner]) + sample_q;
  assign difference_i = signed'(fold_i[partner]) - sample_i;
  assign difference_q = signed'(fold_q[partner]) - sample_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_fold
    logic                   low_enable;
    logic                   high_enable;
    logic                   low_clock;
    logic                   high_clock;
    logic signed [FOLD-1:0] low_i;
    logic signed [FOLD-1:0] low_q;
    logic signed [FOLD-1:0] high_i;
    logic signed [FOLD-1:0] high_q;

    // Slot k takes bin k and then the sum with bin k + 4
    assign low_enable = in_bin[1:0] == slot;

    sca_clock_gate u_low_gate (
      .clk        (clk),
      .enable     (low_enable),
      .test_enable(scan_en),
      .gated_clk  (low_clock)
    );

    always_ff @(posedge low_clock) begin
      low_i <= in_bin[2] ? sum_i : sample_i;
      low_q <= in_bin[2] ? sum_q : sample_q;
    end

    // Slot k + 4 takes the difference
    assign high_enable = in_bin == 3'(slot + 4);

    sca_clock_gate u_high_gate (
      .clk        (clk),
      .enable     (high_enable),
      .test_enable(scan_en),
      .gated_clk  (high_clock)
    );

    always_ff @(posedge high_clock) begin
      high_i <= difference_i;
      high_q <= difference_q;
    end

    assign fold_i[slot]     = low_i;
    assign fold_q[slot]     = low_q;
    assign fold_i[slot + 4] = high_i;
    assign fold_q[slot + 4] = high_q;
  end

  // Window bank, loaded with bin 7 while its pair completes
  logic                   bank_clock;
  logic signed [FOLD-1:0] bank_i [8];
  logic signed [FOLD-1:0] bank_q [8];

  sca_clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (in_bin == 3'd7),
    .test_enable(scan_en),
    .gated_clk  (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    for (int k = 0; k < 8; k++) begin
      if (k == 3) begin
        bank_i[k] <= sum_i;
        bank_q[k] <= sum_q;
      end else if (k == 7) begin
        bank_i[k] <= difference_i;
        bank_q[k] <= difference_q;
      end else begin
        bank_i[k] <= fold_i[k];
        bank_q[k] <= fold_q[k];
      end
    end
  end

  // Output bin, counted from the bank load
  logic [2:0] output_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_bin <= '0;
    end else if (in_bin == 3'd7) begin
      output_bin <= '0;
    end else begin
      output_bin <= output_bin + 3'd1;
    end
  end

  // Even and odd halves
  logic [1:0]             half_turn;
  logic [1:0]             odd_turn;
  logic signed [WIDE-1:0] even_a_i;
  logic signed [WIDE-1:0] even_a_q;
  logic signed [WIDE-1:0] even_b_i;
  logic signed [WIDE-1:0] even_b_q;
  logic signed [WIDE-1:0] odd_a_i;
  logic signed [WIDE-1:0] odd_a_q;
  logic signed [WIDE-1:0] odd_b_i;
  logic signed [WIDE-1:0] odd_b_q;
  logic signed [WIDE-1:0] even_i;
  logic signed [WIDE-1:0] even_q;
  logic signed [WIDE-1:0] odd_i;
  logic signed [WIDE-1:0] odd_q;

  assign half_turn = INVERSE ? output_bin[1:0] : 2'd0 - output_bin[1:0];
  assign odd_turn  = INVERSE ? output_bin[2:1] : 2'd0 - output_bin[2:1];

  assign even_a_i = WIDE'(output_bin[0] ? bank_i[4] : bank_i[0]);
  assign even_a_q = WIDE'(output_bin[0] ? bank_q[4] : bank_q[0]);
  assign even_b_i = WIDE'(output_bin[0] ? bank_i[6] : bank_i[2]);
  assign even_b_q = WIDE'(output_bin[0] ? bank_q[6] : bank_q[2]);
  assign odd_a_i  = WIDE'(output_bin[0] ? bank_i[5] : bank_i[1]);
  assign odd_a_q  = WIDE'(output_bin[0] ? bank_q[5] : bank_q[1]);
  assign odd_b_i  = WIDE'(output_bin[0] ? bank_i[7] : bank_i[3]);
  assign odd_b_q  = WIDE'(output_bin[0] ? bank_q[7] : bank_q[3]);

  assign {even_q, even_i} = add_turned(even_a_i, even_a_q, even_b_i, even_b_q, half_turn);
  assign {odd_q, odd_i}   = add_turned(odd_a_i, odd_a_q, odd_b_i, odd_b_q, half_turn);

  logic signed [WIDE-1:0] even_i_q;
  logic signed [WIDE-1:0] even_q_q;
  logic signed [WIDE-1:0] odd_i_q;
  logic signed [WIDE-1:0] odd_q_q;
  logic                   odd_bin_q;
  logic [1:0]             odd_turn_q;

  always_ff @(posedge clk) begin
    even_i_q   <= even_i;
    even_q_q   <= even_q;
    odd_i_q    <= odd_i;
    odd_q_q    <= odd_q;
    odd_bin_q  <= output_bin[0];
    odd_turn_q <= odd_turn;
  end

  // P and Q of output n
  logic signed [WIDE-1:0] joined_i;
  logic signed [WIDE-1:0] joined_q;
  logic signed [WIDE-1:0] odd_sum;
  logic signed [WIDE-1:0] odd_difference;
  logic signed [WIDE-1:0] plain_i;
  logic signed [WIDE-1:0] plain_q;
  logic signed [WIDE-1:0] root_i;
  logic signed [WIDE-1:0] root_q;
  logic                   root_negate_i;
  logic                   root_negate_q;
  logic [1:0]             root_turn;

  assign {joined_q, joined_i} = add_turned(even_i_q, even_q_q, odd_i_q, odd_q_q, odd_turn_q);
  assign odd_sum        = odd_i_q + odd_q_q;
  assign odd_difference = odd_i_q - odd_q_q;

  // For odd n the factor (1 + j) j^r, or (1 - j)(-j)^r, is a swap and two signs,
  // which we carry to the final adder instead of negating here.
  assign root_turn = INVERSE ? odd_turn_q : odd_turn_q - 2'd1;

  always_comb begin
    plain_i = odd_bin_q ? even_i_q : joined_i;
    plain_q = odd_bin_q ? even_q_q : joined_q;
    case (root_turn)
      2'd0: begin
        root_i        = odd_difference;
        root_q        = odd_sum;
        root_negate_i = 1'b0;
        root_negate_q = 1'b0;
      end
      2'd1: begin
        root_i        = odd_sum;
        root_q        = odd_difference;
        root_negate_i = 1'b1;
        root_negate_q = 1'b0;
      end
      2'd2: begin
        root_i        = odd_difference;
        root_q        = odd_sum;
        root_negate_i = 1'b1;
        root_negate_q = 1'b1;
      end
      default: begin
        root_i        = odd_sum;
        root_q        = odd_difference;
        root_negate_i = 1'b0;
        root_negate_q = 1'b1;
      end
    endcase
    if (!odd_bin_q) begin
      root_i = '0;
      root_q = '0;
    end
  end

  logic signed [WIDE-1:0] plain_i_q;
  logic signed [WIDE-1:0] plain_q_q;
  logic signed [WIDE-1:0] root_i_q;
  logic signed [WIDE-1:0] root_q_q;
  logic                   root_negate_i_q;
  logic                   root_negate_q_q;

  always_ff @(posedge clk) begin
    plain_i_q       <= plain_i;
    plain_q_q       <= plain_q;
    root_i_q        <= root_i;
    root_q_q        <= root_q;
    root_negate_i_q <= root_negate_i;
    root_negate_q_q <= root_negate_q;
  end

  // Products
  logic signed [WIDE-1:0]  plain_i_d;
  logic signed [WIDE-1:0]  plain_q_d;
  logic signed [TOTAL-1:0] product_i;
  logic signed [TOTAL-1:0] product_q;
  logic                    root_negate_i_d;
  logic                    root_negate_q_d;

  always_ff @(posedge clk) begin
    plain_i_d       <= plain_i_q;
    plain_q_d       <= plain_q_q;
    product_i       <= TOTAL'(root_i_q) * TOTAL'(ROOT_HALF);
    product_q       <= TOTAL'(root_q_q) * TOTAL'(ROOT_HALF);
    root_negate_i_d <= root_negate_i_q;
    root_negate_q_d <= root_negate_q_q;
  end

  // Sum, round and saturate, with the sign of Q folded in as invert and carry
  function automatic logic [15:0] round_saturate(
    input logic signed [WIDE-1:0]  plain,
    input logic signed [TOTAL-1:0] product,
    input logic                    negate
  );
    logic signed [TOTAL-1:0]       total;
    logic signed [TOTAL-SHIFT-1:0] shifted;
    total = (TOTAL'(plain) <<< 15) + (product ^ {TOTAL{negate}})
          + (TOTAL'(1) <<< (SHIFT - 1)) + TOTAL'(negate);
    shifted = (TOTAL-SHIFT)'(total >>> SHIFT);
    if (shifted > 32767) begin
      return 16'sh7fff;
    end else if (shifted < -32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= round_saturate(plain_i_d, product_i, root_negate_i_d);
    out_q <= round_saturate(plain_q_d, product_q, root_negate_q_d);
  end

endmodule
