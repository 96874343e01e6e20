// Deskew store. Samples are staged by frame parity, and one frame later the
// schedule walks the positions in order, reading position p from macro p mod 8
// and writing the staged sample of the frame before into the same macro one
// cycle later. Each macro holds a ring of 128 samples per window, two samples
// to a word, so a depth of 128 reads an entry just before it is rewritten and
// a depth of 0 reads the staging register. The store stream leaves four
// cycles after frame_start.
module sca_deskew (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            stage_we,
  input  logic [4:0]      stage_pos,
  input  logic [11:0]     stage_i,
  input  logic [11:0]     stage_q,
  input  logic            frame_start,
  input  logic            frame_resync,
  input  logic [10:0]      frame_side,
  input  logic [32*8-1:0] depth,
  input  logic            busy,

  input  logic            bist_en,
  input  logic [7:0]      bist_men,
  input  logic [7:0]      bist_wen,
  input  logic [7:0]      bist_ren,
  input  logic [8*8-1:0]  bist_addr,
  input  logic [7:0]      bist_data,

  output logic            store_start,
  output logic [4:0]      store_pos,
  output logic [11:0]     store_i,
  output logic [11:0]     store_q,
  output logic [10:0]      store_side,
  output logic [8*48-1:0] mem_rdata
);

  // Frame index
  // frame_index_q is the input frame number, modulo 128, of the staged frame
  // that the running schedule stores. The staging of the arriving frame has
  // the other parity.
  logic [6:0] frame_index_q;
  logic       write_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index_q <= '0;
    end else if (frame_start) begin
      frame_index_q <= frame_index_q + 7'd1;
    end
  end

  assign write_parity = frame_start ? frame_index_q[0] : !frame_index_q[0];

  // Staging registers, by parity and position
  logic [63:0] stage_hit;
  logic [23:0] staged [64];
  logic [63:0] written_q;

  for (genvar e = 0; e < 64; e++) begin : g_stage
    logic        gated_clk;
    logic [23:0] sample_q;

    assign stage_hit[e] = stage_we && (stage_pos == e[4:0]) && (write_parity == e[5]);

    sca_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sample_q <= {stage_i, stage_q};
    end

    assign staged[e] = sample_q;

    // A position without a sample in its frame reads as zero
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_q[e] <= 1'b0;
      end else if (frame_start && (write_parity == e[5])) begin
        written_q[e] <= stage_hit[e];
      end else if (stage_hit[e]) begin
        written_q[e] <= 1'b1;
      end
    end
  end

  // Schedule
  // With no frame start after position 31 the schedule simply runs on and
  // stores the last staged frame again, which the hold-off keeps from the output.
  logic        read_start_q;
  logic [4:0]  read_pos_q;
  logic [4:0]  ahead_pos_q;
  logic        read_half_q;
  logic        read_direct_q;
  logic [10:0]  read_side_q;

  logic [4:0]  schedule_pos;
  logic [7:0]  ahead_depth;
  logic [7:0]  schedule_depth;
  logic [6:0]  ahead_index;
  logic [6:0]  restart_index;
  logic [6:0]  read_index;

  // Both read indices are formed ahead, so that frame_start only selects
  assign ahead_depth    = depth[ahead_pos_q*8 +: 8];
  assign ahead_index    = frame_index_q - ahead_depth[6:0];
  assign restart_index  = frame_index_q + 7'd1 - depth[6:0];
  assign schedule_pos   = frame_start ? 5'd0 : ahead_pos_q;
  assign schedule_depth = frame_start ? depth[7:0] : ahead_depth;
  assign read_index     = frame_start ? restart_index : ahead_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start_q  <= 1'b0;
      read_pos_q    <= '0;
      ahead_pos_q   <= 5'd1;
      read_half_q   <= 1'b0;
      read_direct_q <= 1'b0;
      read_side_q   <= '0;
    end else begin
      read_start_q  <= frame_start;
      read_pos_q    <= schedule_pos;
      ahead_pos_q   <= schedule_pos + 5'd1;
      read_half_q   <= read_index[0];
      read_direct_q <= (schedule_depth == 8'd0);
      read_side_q   <= frame_side;
    end
  end

  // Macro control
  // The write of the last read position is dropped at an off-time frame
  // start, so the read of position 0 always wins its macro.
  logic       write_due;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [7:0] macro_addr_q [8];
  logic [7:0] macro_men_q;
  logic [7:0] macro_wen_q;
  logic [7:0] macro_ren_q;

  assign write_due     = !(frame_start && frame_resync) && !busy;
  assign read_address  = {schedule_pos[4:3], read_index[6:1]};
  assign write_address = {read_pos_q[4:3], frame_index_q[6:1]};

  for (genvar b = 0; b < 8; b++) begin : g_control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_addr_q[b] <= '0;
        macro_men_q[b]  <= 1'b0;
        macro_wen_q[b]  <= 1'b0;
        macro_ren_q[b]  <= 1'b0;
      end else if (!busy && (schedule_pos[2:0] == b[2:0])) begin
        macro_addr_q[b] <= read_address;
        macro_men_q[b]  <= 1'b1;
        macro_wen_q[b]  <= 1'b0;
        macro_ren_q[b]  <= 1'b1;
      end else if (write_due && (read_pos_q[2:0] == b[2:0])) begin
        macro_addr_q[b] <= write_address;
        macro_men_q[b]  <= 1'b1;
        macro_wen_q[b]  <= 1'b1;
        macro_ren_q[b]  <= 1'b0;
      end else begin
        macro_men_q[b]  <= 1'b0;
        macro_wen_q[b]  <= 1'b0;
        macro_ren_q[b]  <= 1'b0;
      end
    end
  end

  // Staged sample of the read position, for the ring write and for depth 0
  logic [5:0]  staged_index;
  logic [23:0] staged_sample;
  logic [23:0] staged_data_q;

  assign staged_index  = {frame_index_q[0], read_pos_q};
  assign staged_sample = written_q[staged_index] ? staged[staged_index] : 24'd0;

  // Depth 0 register, kept apart from the macro copies below so that it
  // stays beside the select stage
  (* keep *)
  always_ff @(posedge clk) begin
    staged_data_q <= staged_sample;
  end

  // Macros and read capture
  logic [7:0]  capture_enable_q;
  logic [47:0] captured [8];

  for (genvar b = 0; b < 8; b++) begin : g_bin
    logic [47:0] dout;
    logic        capture_clk;
    logic [47:0] capture_q;

    // Write data and mask copies, one set per macro, placed in its pin
    // channel. One shared register drove all eight macros through a long
    // buffered net and missed setup at the pins. Keep on the processes stops
    // synthesis merging the equal copies, and keep on the variables gives
    // the flops these names rather than the wrapper's port names.
    (* keep *) logic [23:0] write_data_q;
    (* keep *) logic        write_odd_q;

    (* keep *)
    always_ff @(posedge clk) begin
      write_data_q <= staged_sample;
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_odd_q <= 1'b0;
      end else begin
        write_odd_q <= frame_index_q[0];
      end
    end

    sca_sram_1p u_sram (
      .clk       (clk),
      .men       (macro_men_q[b]),
      .wen       (macro_wen_q[b]),
      .ren       (macro_ren_q[b]),
      .addr      (macro_addr_q[b]),
      .din       ({write_data_q, write_data_q}),
      .bm        ({{24{write_odd_q}}, {24{!write_odd_q}}}),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men[b]),
      .bist_wen  (bist_wen[b]),
      .bist_ren  (bist_ren[b]),
      .bist_addr (bist_addr[b*8 +: 8]),
      .bist_din  ({48{bist_data[b]}}),
      .bist_bm   ({48{1'b1}})
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_enable_q[b] <= 1'b0;
      end else if (bist_en) begin
        capture_enable_q[b] <= bist_men[b] && bist_ren[b];
      end else begin
        capture_enable_q[b] <= macro_men_q[b] && macro_ren_q[b];
      end
    end

    sca_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable_q[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    // Read data is taken straight from the pins, with no logic in front
    always_ff @(posedge capture_clk) begin
      capture_q <= dout;
    end

    assign captured[b]           = capture_q;
    assign mem_rdata[b*48 +: 48] = capture_q;
  end

  // Fetch stage, while the macro drives its read data
  logic        fetch_start_q;
  logic [4:0]  fetch_pos_q;
  logic        fetch_half_q;
  logic        fetch_direct_q;
  logic [10:0]  fetch_side_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_start_q  <= 1'b0;
      fetch_pos_q    <= '0;
      fetch_half_q   <= 1'b0;
      fetch_direct_q <= 1'b0;
      fetch_side_q   <= '0;
    end else begin
      fetch_start_q  <= read_start_q;
      fetch_pos_q    <= read_pos_q;
      fetch_half_q   <= read_half_q;
      fetch_direct_q <= read_direct_q;
      fetch_side_q   <= read_side_q;
    end
  end

  // Select stage, from the capture registers
  logic        select_start_q;
  logic [4:0]  select_pos_q;
  logic        select_half_q;
  logic        select_direct_q;
  logic [10:0]  select_side_q;
  logic [23:0] direct_data_q;
  logic [47:0] select_word;
  logic [23:0] select_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_start_q  <= 1'b0;
      select_pos_q    <= '0;
      select_half_q   <= 1'b0;
      select_direct_q <= 1'b0;
      select_side_q   <= '0;
    end else begin
      select_start_q  <= fetch_start_q;
      select_pos_q    <= fetch_pos_q;
      select_half_q   <= fetch_half_q;
      select_direct_q <= fetch_direct_q;
      select_side_q   <= fetch_side_q;
    end
  end

  always_ff @(posedge clk) begin
    direct_data_q <= staged_data_q;
  end

  assign select_word = captured[select_pos_q[2:0]];

  always_comb begin
    if (select_direct_q) begin
      select_sample = direct_data_q;
    end else if (select_half_q) begin
      select_sample = select_word[47:24];
    end else begin
      select_sample = select_word[23:0];
    end
  end

  // Store stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_start <= 1'b0;
      store_pos   <= '0;
      store_side  <= '0;
    end else begin
      store_start <= select_start_q;
      store_pos   <= select_pos_q;
      store_side  <= select_side_q;
    end
  end

  always_ff @(posedge clk) begin
    store_i <= select_sample[23:12];
    store_q <= select_sample[11:0];
  end

endmodule
