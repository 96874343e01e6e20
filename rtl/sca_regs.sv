// AXI4-Lite slave and configuration registers on axi_clk. Address and write
// data are held independently until both have arrived, then the write is made
// and its response held until axi_bready. A read is answered one axi_aclk cycle
// after its address, from registers that a write accepted in the same cycle has
// not changed yet. Each byte lane of a configuration register sits behind its
// own clock gate, so byte strobes need no data muxes.
module sca_regs
  import sca_pkg::*;
(
  input  logic                      axi_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [11:0]               axi_awaddr,
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  output logic [1:0]                axi_bresp,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  input  logic [11:0]               axi_araddr,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,

  input  logic                      locked,
  input  logic [3:0]                window_valid,
  input  logic [31:0]               error_count,
  input  logic                      sweep_busy,
  input  logic                      run_busy,
  input  logic                      mbist_done,
  input  logic                      mbist_pass,
  input  logic                      mbist_aborted,
  input  logic [MACROS-1:0]         mbist_fail,
  input  logic                      commit_done_synth,
  input  logic                      commit_done_analysis,

  output logic [3:0]                window_enable,
  output logic [4*24-1:0]           offset,
  output logic [32*9-1:0]           slot_map,
  output logic [32*8-1:0]           depth,
  output logic [32*32-1:0]          correction,
  output logic [32*6-1:0]           out_map,
  output logic [COEFFICIENTS*16-1:0] proto_synth_shadow,
  output logic [COEFFICIENTS*16-1:0] proto_analysis_shadow,
  output logic [1:0]                commit_pending,
  output logic [MACROS-1:0]         mbist_mask,
  output logic                      mbist_start,
  output logic [3:0]                error_clear
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register banks, by address bits [11:7]
  localparam logic [4:0] BANK_CONTROL    = 5'd0;
  localparam logic [4:0] BANK_SLOT_MAP   = 5'd1;
  localparam logic [4:0] BANK_DEPTH      = 5'd2;
  localparam logic [4:0] BANK_CORRECTION = 5'd3;
  localparam logic [4:0] BANK_OUT_MAP    = 5'd4;
  localparam logic [4:0] BANK_SYNTH      = 5'd6;
  localparam logic [4:0] BANK_ANALYSIS   = 5'd7;

  // Control words, by address bits [6:2]
  localparam logic [4:0] WORD_ID            = 5'd0;
  localparam logic [4:0] WORD_WINDOW_ENABLE = 5'd1;
  localparam logic [4:0] WORD_STATUS        = 5'd2;
  localparam logic [4:0] WORD_FRAME_ERRORS  = 5'd3;
  localparam logic [4:0] WORD_PROTO_COMMIT  = 5'd4;
  localparam logic [4:0] WORD_MBIST_CONTROL = 5'd5;
  localparam logic [4:0] WORD_MBIST_FAIL    = 5'd6;

  localparam logic [31:0] ID_VALUE = 32'h5CA1_0000 | 32'(TAPS);

  function automatic logic is_listed(input logic [9:0] word);
    logic [4:0] bank;
    logic [4:0] index;
    bank  = word[9:5];
    index = word[4:0];
    case (bank)
      BANK_CONTROL:    is_listed = (index <= WORD_MBIST_FAIL) || (index[4:2] == 3'b100);
      BANK_SLOT_MAP,
      BANK_DEPTH,
      BANK_CORRECTION,
      BANK_OUT_MAP:    is_listed = 1'b1;
      BANK_SYNTH,
      BANK_ANALYSIS:   is_listed = 32'(index) < COEFFICIENTS;
      default:         is_listed = 1'b0;
    endcase
  endfunction

  logic        running;

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_error;
  logic        aw_take;
  logic        w_take;
  logic        aw_gated_clk;
  logic        w_gated_clk;

  logic        ar_held;
  logic [9:0]  read_word;
  logic        ar_take;
  logic        ar_gated_clk;
  logic        read_gated_clk;
  logic [31:0] read_data;
  logic        read_error;

  logic [4:0]  write_bank;
  logic [4:0]  write_index;
  logic [3:0]  write_lane;
  logic        write_control;

  // Out of reset
  // The ready outputs come from flops that are cleared by the reset, so that
  // nothing is accepted before the first axi_clk edge after the release.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Write address and data
  assign axi_awready = running && !aw_held;
  assign axi_wready  = running && !w_held;
  assign aw_take     = axi_awvalid && axi_awready;
  assign w_take      = axi_wvalid && axi_wready;
  assign write_fire  = aw_held && w_held && !axi_bvalid;

  sca_clock_gate u_aw_gate (
    .clk        (axi_clk),
    .enable     (aw_take),
    .test_enable(scan_en),
    .gated_clk  (aw_gated_clk)
  );

  always_ff @(posedge aw_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= axi_awaddr[11:2];
    end
  end

  sca_clock_gate u_w_gate (
    .clk        (axi_clk),
    .enable     (w_take),
    .test_enable(scan_en),
    .gated_clk  (w_gated_clk)
  );

  always_ff @(posedge w_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data   <= '0;
      write_strobe <= '0;
    end else begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      aw_held <= (aw_held && !write_fire) || aw_take;
      w_held  <= (w_held && !write_fire) || w_take;
    end
  end

  // Write response
  assign write_error = !is_listed(write_word);

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
    end else if (write_fire) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Write decode
  assign write_bank    = write_word[9:5];
  assign write_index   = write_word[4:0];
  assign write_lane    = write_fire ? write_strobe : 4'b0000;
  assign write_control = write_bank == BANK_CONTROL;

  // Window enables
  logic window_gated_clk;

  sca_clock_gate u_window_gate (
    .clk        (axi_clk),
    .enable     (write_lane[0] && write_control && write_index == WORD_WINDOW_ENABLE),
    .test_enable(scan_en),
    .gated_clk  (window_gated_clk)
  );

  always_ff @(posedge window_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= '0;
    end else begin
      window_enable <= write_data[3:0];
    end
  end

  // Carrier offsets
  for (genvar w = 0; w < 4; w++) begin : g_offset
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      logic gated_clk;

      sca_clock_gate u_gate (
        .clk        (axi_clk),
        .enable     (write_lane[lane] && write_control && write_index == 5'(16 + w)),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      logic [7:0] value;

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= write_data[lane*8 +: 8];
        end
      end

      assign offset[w*24+lane*8 +: 8] = value;
    end
  end

  // Slot map and output map
  // The enable bit is alone in its byte lane, so it takes a load enable
  // instead of a clock gate of its own.
  for (genvar s = 0; s < 32; s++) begin : g_map
    logic       slot_gated_clk;
    logic       out_gated_clk;
    logic       slot_hit;
    logic       out_hit;
    logic [4:0] position;
    logic [4:0] destination;
    logic       slot_enable;
    logic       out_enable;

    assign slot_hit = write_bank == BANK_SLOT_MAP && write_index == 5'(s);
    assign out_hit  = write_bank == BANK_OUT_MAP && write_index == 5'(s);

    sca_clock_gate u_slot_gate (
      .clk        (axi_clk),
      .enable     (write_lane[0] && slot_hit),
      .test_enable(scan_en),
      .gated_clk  (slot_gated_clk)
    );

    always_ff @(posedge slot_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= 5'(s);
      end else begin
        position <= write_data[4:0];
      end
    end

    sca_clock_gate u_out_gate (
      .clk        (axi_clk),
      .enable     (write_lane[0] && out_hit),
      .test_enable(scan_en),
      .gated_clk  (out_gated_clk)
    );

    always_ff @(posedge out_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        destination <= 5'(s);
      end else begin
        destination <= write_data[4:0];
      end
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_enable <= 1'b1;
        out_enable  <= 1'b1;
      end else begin
        if (write_lane[1] && slot_hit) begin
          slot_enable <= write_data[8];
        end
        if (write_lane[1] && out_hit) begin
          out_enable <= write_data[8];
        end
      end
    end

    assign slot_map[s*9 +: 9] = {slot_enable, 3'b000, position};
    assign out_map[s*6 +: 6]  = {out_enable, destination};
  end

  // Deskew depths and phase corrections
  logic [7:0] depth_value;

  assign depth_value = (write_data[7:0] > 8'd128) ? 8'd128 : write_data[7:0];

  for (genvar p = 0; p < 32; p++) begin : g_position
    logic       depth_gated_clk;
    logic [7:0] depth_word;

    sca_clock_gate u_depth_gate (
      .clk        (axi_clk),
      .enable     (write_lane[0] && write_bank == BANK_DEPTH && write_index == 5'(p)),
      .test_enable(scan_en),
      .gated_clk  (depth_gated_clk)
    );

    always_ff @(posedge depth_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        depth_word <= '0;
      end else begin
        depth_word <= depth_value;
      end
    end

    assign depth[p*8 +: 8] = depth_word;

    for (genvar lane = 0; lane < 4; lane++) begin : g_correction
      logic       gated_clk;
      logic [7:0] value;

      sca_clock_gate u_gate (
        .clk        (axi_clk),
        .enable     (write_lane[lane] && write_bank == BANK_CORRECTION && write_index == 5'(p)),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= (lane == 1) ? 8'h40 : 8'h00;
        end else begin
          value <= write_data[lane*8 +: 8];
        end
      end

      assign correction[p*32+lane*8 +: 8] = value;
    end
  end

  // Shadow prototypes
  for (genvar i = 0; i < COEFFICIENTS; i++) begin : g_proto
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic       synth_gated_clk;
      logic       analysis_gated_clk;
      logic [7:0] synth_value;
      logic [7:0] analysis_value;

      sca_clock_gate u_synth_gate (
        .clk        (axi_clk),
        .enable     (write_lane[lane] && write_bank == BANK_SYNTH && write_index == 5'(i)),
        .test_enable(scan_en),
        .gated_clk  (synth_gated_clk)
      );

      always_ff @(posedge synth_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          synth_value <= (i < 8 && lane == 1) ? 8'h40 : 8'h00;
        end else begin
          synth_value <= write_data[lane*8 +: 8];
        end
      end

      sca_clock_gate u_analysis_gate (
        .clk        (axi_clk),
        .enable     (write_lane[lane] && write_bank == BANK_ANALYSIS && write_index == 5'(i)),
        .test_enable(scan_en),
        .gated_clk  (analysis_gated_clk)
      );

      always_ff @(posedge analysis_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          analysis_value <= (i >= 8 * (TAPS - 1) && lane == 1) ? 8'h40 : 8'h00;
        end else begin
          analysis_value <= write_data[lane*8 +: 8];
        end
      end

      assign proto_synth_shadow[i*16+lane*8 +: 8]    = synth_value;
      assign proto_analysis_shadow[i*16+lane*8 +: 8] = analysis_value;
    end
  end

  // MBIST mask
  for (genvar lane = 0; lane * 8 < MACROS; lane++) begin : g_mask
    localparam int BITS = (MACROS - lane * 8 < 8) ? MACROS - lane * 8 : 8;
    logic            gated_clk;
    logic [BITS-1:0] value;

    sca_clock_gate u_gate (
      .clk        (axi_clk),
      .enable     (write_lane[lane] && write_control && write_index == WORD_MBIST_CONTROL),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '1;
      end else begin
        value <= write_data[lane*8 +: BITS];
      end
    end

    assign mbist_mask[lane*8 +: BITS] = value;
  end

  // Commit bits, MBIST start and error clears
  // A commit written in the same cycle as an earlier commit's done stays set,
  // because the done belongs to the copy that was already made.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 2'b00;
      mbist_start    <= 1'b0;
      error_clear    <= 4'b0000;
    end else begin
      if (write_lane[0] && write_control && write_index == WORD_PROTO_COMMIT && write_data[0]) begin
        commit_pending[0] <= 1'b1;
      end else if (commit_done_synth) begin
        commit_pending[0] <= 1'b0;
      end
      if (write_lane[0] && write_control && write_index == WORD_PROTO_COMMIT && write_data[1]) begin
        commit_pending[1] <= 1'b1;
      end else if (commit_done_analysis) begin
        commit_pending[1] <= 1'b0;
      end
      mbist_start <= write_lane[2] && write_control && write_index == WORD_MBIST_CONTROL && write_data[16];
      error_clear <= (write_control && write_index == WORD_FRAME_ERRORS) ? write_lane : 4'b0000;
    end
  end

  // Read address
  assign axi_arready = running && !ar_held && !axi_rvalid;
  assign ar_take     = axi_arvalid && axi_arready;

  sca_clock_gate u_ar_gate (
    .clk        (axi_clk),
    .enable     (ar_take),
    .test_enable(scan_en),
    .gated_clk  (ar_gated_clk)
  );

  always_ff @(posedge ar_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= axi_araddr[11:2];
    end
  end

  // Read mux
  always_comb begin
    logic [4:0] bank;
    logic [4:0] index;
    bank       = read_word[9:5];
    index      = read_word[4:0];
    read_data  = '0;
    read_error = !is_listed(read_word);
    case (bank)
      BANK_CONTROL: begin
        case (index)
          WORD_ID:            read_data = ID_VALUE;
          WORD_WINDOW_ENABLE: read_data[3:0] = window_enable;
          WORD_STATUS:        read_data[11:0] = {window_valid, 2'b00, mbist_aborted, mbist_pass,
                                                 mbist_done, run_busy, sweep_busy, locked};
          WORD_FRAME_ERRORS:  read_data = error_count;
          WORD_PROTO_COMMIT:  read_data[1:0] = commit_pending;
          WORD_MBIST_CONTROL: read_data[MACROS-1:0] = mbist_mask;
          WORD_MBIST_FAIL:    read_data[MACROS-1:0] = mbist_fail;
          5'd16,
          5'd17,
          5'd18,
          5'd19:              read_data[23:0] = offset[index[1:0]*24 +: 24];
          default:            read_data = '0;
        endcase
      end
      BANK_SLOT_MAP:   read_data[8:0] = slot_map[index*9 +: 9];
      BANK_DEPTH:      read_data[7:0] = depth[index*8 +: 8];
      BANK_CORRECTION: read_data = correction[index*32 +: 32];
      BANK_OUT_MAP:    read_data[8:0] = {out_map[index*6+5], 3'b000, out_map[index*6 +: 5]};
      BANK_SYNTH:      read_data[15:0] = read_error ? 16'h0000 : proto_synth_shadow[index*16 +: 16];
      BANK_ANALYSIS:   read_data[15:0] = read_error ? 16'h0000 : proto_analysis_shadow[index*16 +: 16];
      default:         read_data = '0;
    endcase
  end

  // Read response
  sca_clock_gate u_read_gate (
    .clk        (axi_clk),
    .enable     (ar_held),
    .test_enable(scan_en),
    .gated_clk  (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_rdata <= read_data;
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held    <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      ar_held    <= ar_take;
      axi_rvalid <= ar_held || (axi_rvalid && !axi_rready);
    end
  end

endmodule
