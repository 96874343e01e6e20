// Two-port 256x32 SRAM, written through port A and read through port B
module sca_sram_2p (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  // BIST writes a solid background through port A and reads it back on port B
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_enable),
    .A_WEN      (write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({32{bist_data}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (read_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (read_address),
    .B_DIN      ('0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       ('0),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_men),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

endmodule
