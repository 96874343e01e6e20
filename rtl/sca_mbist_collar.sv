// MBIST collar of one macro: registers the command onto the macro's BIST
// ports and compares the captured read data with the expected background.
// READ_LATENCY is the number of clock edges from a read at the BIST pins to
// its data at rdata (the macro's own edge and the unit's capture flops).
module sca_mbist_collar #(
  parameter int WIDTH        = 48,
  parameter int READ_LATENCY = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select,
  input  logic             command_sweep,
  input  logic             command_read,
  input  logic             command_write,
  input  logic             command_data,
  input  logic [7:0]       command_address,
  input  logic             clear,
  input  logic [WIDTH-1:0] rdata,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  output logic             fail
);

  logic                    active;
  logic [READ_LATENCY-1:0] check;
  logic [READ_LATENCY-1:0] expect_one;
  logic                    mismatch;

  assign active = command_sweep || select;

  // BIST port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_men  <= active && (command_read || command_write);
      bist_wen  <= active && command_write;
      bist_ren  <= active && command_read;
      bist_addr <= command_address;
      bist_data <= command_data;
    end
  end

  // Expected data, in step with the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= '0;
      expect_one <= '0;
    end else begin
      check      <= {check[READ_LATENCY-2:0], bist_ren};
      expect_one <= {expect_one[READ_LATENCY-2:0], bist_data};
    end
  end

  assign mismatch = rdata != {WIDTH{expect_one[READ_LATENCY-1]}};

  // Sticky fail bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check[READ_LATENCY-1] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
