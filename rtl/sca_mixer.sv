// Carrier mixer with one NCO per window. For each sample the window's 24-bit
// phase is read, advanced by the window's offset and written back in one
// cycle, and its top ten bits address the cosine and sine table. The sample is
// then turned by the table value and rounded, and leaves 5 cycles after it
// entered.
module sca_mixer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            synth_start,
  input  logic [4:0]      synth_pos,
  input  logic [15:0]     synth_i,
  input  logic [15:0]     synth_q,
  input  logic [10:0]     synth_side,
  input  logic [4*24-1:0] offset_snapshot,

  output logic            mixer_start,
  output logic [4:0]      mixer_pos,
  output logic [15:0]     mixer_i,
  output logic [15:0]     mixer_q,
  output logic [10:0]     mixer_side
);

  localparam int LATENCY = 5;

  // Start and side band delay
  logic [LATENCY:1]       start_q;
  logic [LATENCY:1][10:0] side_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
      side_q  <= '0;
    end else begin
      start_q <= {start_q[LATENCY-1:1], synth_start};
      side_q  <= {side_q[LATENCY-1:1], synth_side};
    end
  end

  // Offsets of this frame, copied from the snapshot at the stream start
  logic        offset_clock;
  logic [23:0] offset_q [4];

  // Gates on the reset state open during reset, for simulators that see no
  // falling edge on rst_n at time zero
  sca_clock_gate u_offset_gate (
    .clk        (clk),
    .enable     (synth_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int window = 0; window < 4; window++) begin
        offset_q[window] <= '0;
      end
    end else begin
      for (int window = 0; window < 4; window++) begin
        offset_q[window] <= offset_snapshot[window*24 +: 24];
      end
    end
  end

  // Restart bits of the frame, needed until window 3 begins
  logic [3:0] restart_q;
  logic [3:0] restart;

  assign restart = synth_start ? synth_side[7:4] : restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= '0;
    end else begin
      restart_q <= restart;
    end
  end

  // Window, clear and offset of the next sample, so that the loop below
  // holds only a one-hot select and the adder
  logic [1:0]  window;
  logic [3:0]  window_q;
  logic        clear_q;
  logic [23:0] offset_current_q;

  assign window = synth_pos[4:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q         <= 4'b0001;
      clear_q          <= 1'b0;
      offset_current_q <= '0;
    end else begin
      window_q         <= 4'b0001 << window;
      clear_q          <= synth_pos[2:0] == 3'd0 && restart[window];
      offset_current_q <= synth_start ? offset_snapshot[32'(window)*24 +: 24] : offset_q[window];
    end
  end

  // Input register
  logic [15:0] sample_i_q [1:3];
  logic [15:0] sample_q_q [1:3];

  always_ff @(posedge clk) begin
    sample_i_q[1] <= synth_i;
    sample_q_q[1] <= synth_q;
    sample_i_q[2] <= sample_i_q[1];
    sample_q_q[2] <= sample_q_q[1];
    sample_i_q[3] <= sample_i_q[2];
    sample_q_q[3] <= sample_q_q[2];
  end

  // Phase update, the one-cycle loop
  logic [23:0] phase_q [4];
  logic [23:0] phase_selected;
  logic [23:0] phase_used;
  logic [23:0] phase_next;

  always_comb begin
    phase_selected = '0;
    for (int w = 0; w < 4; w++) begin
      phase_selected = phase_selected | (phase_q[w] & {24{window_q[w]}});
    end
  end

  assign phase_used = clear_q ? 24'd0 : phase_selected;
  assign phase_next = phase_used + offset_current_q;

  for (genvar w = 0; w < 4; w++) begin : g_phase
    logic        phase_clock;
    logic [23:0] phase;

    sca_clock_gate u_phase_gate (
      .clk        (clk),
      .enable     (window_q[w] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (phase_clock)
    );

    always_ff @(posedge phase_clock or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else begin
        phase <= phase_next;
      end
    end

    assign phase_q[w] = phase;
  end

  // Table, addressed straight from the phase in use
  logic [15:0]        cosine;
  logic [15:0]        sine;
  logic signed [15:0] cosine_q;
  logic signed [15:0] sine_q;

  sca_sincos u_table (
    .angle (phase_used[23:14]),
    .cosine(cosine),
    .sine  (sine)
  );

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q   <= sine;
  end

  // Factors of the three-multiply complex product, with (a + jb)(c + jd)
  // taken as k1 = c(a + b), k2 = a(d - c) and k3 = b(c + d). The table
  // values lie within +-16384, so their sum and difference fit 16 bits.
  logic signed [16:0] sample_sum_q;
  logic signed [15:0] cosine_factor_q;
  logic signed [15:0] table_difference_q;
  logic signed [15:0] table_sum_q;

  always_ff @(posedge clk) begin
    sample_sum_q       <= 17'(signed'(sample_i_q[2])) + 17'(signed'(sample_q_q[2]));
    cosine_factor_q    <= cosine_q;
    table_difference_q <= sine_q - cosine_q;
    table_sum_q        <= cosine_q + sine_q;
  end

  // Products. Both results fit 32 bits, so k1 is kept to 32 bits too.
  logic signed [32:0] common;
  logic signed [31:0] product_common;
  logic signed [31:0] product_real;
  logic signed [31:0] product_imaginary;

  assign common = sample_sum_q * cosine_factor_q;

  always_ff @(posedge clk) begin
    product_common    <= common[31:0];
    product_real      <= signed'(sample_q_q[3]) * table_sum_q;
    product_imaginary <= signed'(sample_i_q[3]) * table_difference_q;
  end

  // Sum, round and saturate
  function automatic logic [15:0] round_saturate(input logic signed [31:0] total);
    logic signed [17:0] shifted;
    shifted = 18'(total >>> 14);
    if (shifted > 32767) begin
      return 16'sh7fff;
    end else if (shifted < -32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    mixer_i <= round_saturate(product_common - product_real + 32'sd8192);
    mixer_q <= round_saturate(product_common + product_imaginary + 32'sd8192);
  end

  // Output position
  logic [4:0] out_pos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pos_q <= '0;
    end else begin
      out_pos_q <= start_q[LATENCY-1] ? 5'd0 : out_pos_q + 5'd1;
    end
  end

  assign mixer_start = start_q[LATENCY];
  assign mixer_side  = side_q[LATENCY];
  assign mixer_pos   = out_pos_q;

endmodule
