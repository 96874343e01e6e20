// AXI4-Lite master of sca_tb

// Every axi_aclk edge is a core_clk rising edge, so the slave's outputs are
// sampled at the core_clk falling edge before it, where they have settled.
// The master drives DRIVE_DELAY_NS after each axi_aclk edge, well inside the
// 7.0 ns input budget.
logic seen_awready;
logic seen_wready;
logic seen_bvalid;
logic [1:0] seen_bresp;
logic seen_arready;
logic seen_rvalid;
logic [31:0] seen_rdata;
logic [1:0] seen_rresp;

always @(negedge core_clk) begin
  seen_awready = axi_awready;
  seen_wready = axi_wready;
  seen_bvalid = axi_bvalid;
  seen_bresp = axi_bresp;
  seen_arready = axi_arready;
  seen_rvalid = axi_rvalid;
  seen_rdata = axi_rdata;
  seen_rresp = axi_rresp;
end

localparam int AXI_TIMEOUT_EDGES = 64;

bit write_busy = 0;
bit read_busy = 0;
longint write_address_cycle;
longint write_data_cycle;
longint write_response_cycle;
longint read_address_cycle;
longint read_data_cycle;
int write_count = 0;
int read_count = 0;

// One write. The address and data are offered address_delay and data_delay
// edges after the start, bready rises ready_delay edges after bvalid. With
// drive_now the request goes on the ports at once, without waiting for an
// edge, which is how the bench offers a transfer while axi_aclk is stopped.
task automatic axi_write_full(
  input logic [11:0] address,
  input logic [31:0] data,
  input logic [3:0] strobe,
  input int address_delay,
  input int data_delay,
  input int ready_delay,
  input bit drive_now,
  output logic [1:0] response,
  output int address_edges
);
  int edges;
  int response_edges;
  bit address_done;
  bit data_done;
  bit response_seen;
  logic [1:0] first_response;

  wait (!write_busy);
  write_busy = 1;
  if (!drive_now) begin
    @(posedge axi_aclk);
    #(DRIVE_DELAY_NS);
  end

  edges = 0;
  response_edges = 0;
  address_done = 0;
  data_done = 0;
  response_seen = 0;
  address_edges = -1;
  axi_bready = 1'b0;
  if (address_delay == 0) begin
    axi_awaddr = address;
    axi_awvalid = 1'b1;
  end
  if (data_delay == 0) begin
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
  end

  forever begin
    @(posedge axi_aclk);
    #(DRIVE_DELAY_NS);
    edges++;

    // response checks against the state before this edge
    if (seen_bvalid && !(address_done && data_done))
      fail($sformatf("AXI write 0x%03h: bvalid before the address and data were both taken", address));
    if (response_seen && !seen_bvalid)
      fail($sformatf("AXI write 0x%03h: bvalid fell before bready", address));
    if (response_seen && seen_bresp !== first_response)
      fail($sformatf("AXI write 0x%03h: bresp changed while waiting for bready", address));
    if (axi_bready && seen_bvalid) begin
      response = seen_bresp;
      axi_bready = 1'b0;
      write_response_cycle = cycle;
      break;
    end
    if (seen_bvalid && !response_seen) begin
      response_seen = 1;
      first_response = seen_bresp;
    end

    // handshakes at this edge
    if (axi_awvalid && seen_awready) begin
      axi_awvalid = 1'b0;
      address_done = 1;
      address_edges = edges;
      write_address_cycle = cycle;
    end
    if (axi_wvalid && seen_wready) begin
      axi_wvalid = 1'b0;
      data_done = 1;
      write_data_cycle = cycle;
    end

    // late offers
    if (!address_done && !axi_awvalid && edges >= address_delay) begin
      axi_awaddr = address;
      axi_awvalid = 1'b1;
    end
    if (!data_done && !axi_wvalid && edges >= data_delay) begin
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_wvalid = 1'b1;
    end
    if (address_done && data_done) begin
      if (response_edges >= ready_delay)
        axi_bready = 1'b1;
      response_edges++;
    end

    if (edges > AXI_TIMEOUT_EDGES + address_delay + data_delay + ready_delay)
      fail($sformatf("AXI write 0x%03h not answered within %0d axi_aclk edges", address, edges));
  end

  write_count++;
  write_busy = 0;
endtask

// One read. rready rises ready_delay edges after rvalid.
task automatic axi_read_full(
  input logic [11:0] address,
  input int ready_delay,
  input bit drive_now,
  output logic [31:0] data,
  output logic [1:0] response,
  output int address_edges
);
  int edges;
  int wait_edges;
  int address_edge;
  bit address_done;
  bit data_seen;
  logic [31:0] first_data;
  logic [1:0] first_response;

  wait (!read_busy);
  read_busy = 1;
  if (!drive_now) begin
    @(posedge axi_aclk);
    #(DRIVE_DELAY_NS);
  end

  edges = 0;
  wait_edges = 0;
  address_done = 0;
  data_seen = 0;
  address_edges = -1;
  address_edge = 0;
  axi_araddr = address;
  axi_arvalid = 1'b1;
  axi_rready = (ready_delay == 0);

  forever begin
    @(posedge axi_aclk);
    #(DRIVE_DELAY_NS);
    edges++;

    if (seen_rvalid && !address_done)
      fail($sformatf("AXI read 0x%03h: rvalid before the address was taken", address));
    if (data_seen && !seen_rvalid)
      fail($sformatf("AXI read 0x%03h: rvalid fell before rready", address));
    if (data_seen && (seen_rdata !== first_data || seen_rresp !== first_response))
      fail($sformatf("AXI read 0x%03h: rdata or rresp changed while waiting for rready", address));
    if (seen_rvalid && !data_seen) begin
      if (edges - address_edge > 2)
        fail($sformatf("AXI read 0x%03h: data %0d axi_aclk cycles after the address, not one or two", address, edges - address_edge));
      data_seen = 1;
      first_data = seen_rdata;
      first_response = seen_rresp;
    end
    if (axi_rready && seen_rvalid) begin
      data = seen_rdata;
      response = seen_rresp;
      axi_rready = 1'b0;
      read_data_cycle = cycle;
      break;
    end
    if (address_done && !data_seen && edges - address_edge >= 2)
      fail($sformatf("AXI read 0x%03h: no data within two axi_aclk cycles of the address", address));

    if (axi_arvalid && seen_arready) begin
      axi_arvalid = 1'b0;
      address_done = 1;
      address_edge = edges;
      address_edges = edges;
      read_address_cycle = cycle;
    end
    if (data_seen && !axi_rready) begin
      if (wait_edges >= ready_delay - 1)
        axi_rready = 1'b1;
      wait_edges++;
    end

    if (edges > AXI_TIMEOUT_EDGES + ready_delay)
      fail($sformatf("AXI read 0x%03h not answered within %0d axi_aclk edges", address, edges));
  end

  read_count++;
  read_busy = 0;
endtask

task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
  logic [1:0] response;
  int edges;
  axi_write_full(address, data, 4'hF, 0, 0, 0, 0, response, edges);
  if (response !== RESPONSE_OKAY)
    fail($sformatf("AXI write 0x%03h = 0x%08h: response %b, expected OKAY", address, data, response));
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
  logic [1:0] response;
  int edges;
  axi_read_full(address, 0, 0, data, response, edges);
  if (response !== RESPONSE_OKAY)
    fail($sformatf("AXI read 0x%03h: response %b, expected OKAY", address, response));
endtask

task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  axi_read(address, data);
  if (data !== expected)
    fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, expected));
endtask

task automatic axi_write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
  logic [1:0] response;
  int edges;
  axi_write_full(address, data, strobe, 0, 0, 0, 0, response, edges);
  if (response !== RESPONSE_OKAY)
    fail($sformatf("AXI write 0x%03h = 0x%08h, strobe %b: response %b, expected OKAY", address, data, strobe, response));
endtask
