// Simulation model of the kit's clock gate, whose Liberty gives no function
// that read_liberty can use: a latch open while CLK is low, then an AND.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
