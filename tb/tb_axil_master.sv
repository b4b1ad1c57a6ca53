module tb_axil_master (
  input  logic        clk_fab,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import cedrela_tb_pkg::*;

  // Requests change 1 ns after a clk_fab rise and handshakes are sampled at
  // the fall, so the decision holds for the next rise.
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int PATIENCE = 20000;       // clk_fab cycles for any handshake

  int reads_accepted = 0;
  int read_cycles = 0;                   // clk_fab cycles from the last read's address handshake to rvalid
  int responses = 0;                     // sets the back-pressure on each response
  int writes = 0;                        // sets the order of AW and W on each write

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = 4'hf;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arprot = '0;
    arvalid = 0;
    rready = 0;
  end

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    bit address_take;
    bit data_take;
    int waited = 0;
    int address_delay = 0;
    int data_delay = 0;

    // AW and W together, AW first, then W first, each two cycles ahead
    case (writes % 3)
      1: data_delay = 2;
      2: address_delay = 2;
      default: ;
    endcase
    writes++;

    @(posedge clk_fab);
    #(DRIVE_DELAY);
    while (!(address_done && data_done)) begin
      if (waited == address_delay) begin
        awaddr = address;
        awvalid = 1;
      end
      if (waited == data_delay) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1;
      end
      @(negedge clk_fab);
      address_take = awvalid && awready;
      data_take = wvalid && wready;
      if (awready !== wready) bench_fail($sformatf("AXI write to 0x%04h: awready and wready differ", address));
      if (bvalid) bench_fail($sformatf("AXI write to 0x%04h answered before its address and data were taken", address));
      @(posedge clk_fab);
      #(DRIVE_DELAY);
      // Lines that are no longer valid carry other values, so that the slave
      // must keep its own copy.
      if (address_take) begin
        awvalid = 0;
        awaddr = ~address;
        address_done = 1;
      end
      if (data_take) begin
        wvalid = 0;
        wdata = ~data;
        wstrb = ~strobe;
        data_done = 1;
      end
      if (++waited > PATIENCE) bench_fail($sformatf("AXI write to 0x%04h not accepted", address));
    end

    do begin
      @(negedge clk_fab);
      if (++waited > PATIENCE) bench_fail($sformatf("AXI write to 0x%04h got no response", address));
    end while (!bvalid);
    response = bresp;
    for (int cycle = 0; cycle < responses % 3; cycle++) begin
      @(negedge clk_fab);
      if (bvalid !== 1'b1 || bresp !== response)
        bench_fail($sformatf("AXI write response for 0x%04h not held while bready was low", address));
    end
    responses++;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    bready = 1;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    bready = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit take;
    int waited = 0;

    @(posedge clk_fab);
    #(DRIVE_DELAY);
    araddr = address;
    arvalid = 1;
    do begin
      @(negedge clk_fab);
      take = arvalid && arready;
      if (rvalid) bench_fail($sformatf("AXI read of 0x%04h answered before its address was taken", address));
      @(posedge clk_fab);
      if (take) reads_accepted++;
      #(DRIVE_DELAY);
      if (++waited > PATIENCE) bench_fail($sformatf("AXI read of 0x%04h not accepted", address));
    end while (!take);
    arvalid = 0;
    araddr = ~address;

    read_cycles = 0;
    do begin
      @(negedge clk_fab);
      read_cycles++;
      if (++waited > PATIENCE) bench_fail($sformatf("AXI read of 0x%04h got no response", address));
    end while (!rvalid);
    data = rdata;
    response = rresp;
    for (int cycle = 0; cycle < responses % 3; cycle++) begin
      @(negedge clk_fab);
      if (rvalid !== 1'b1 || rresp !== response || rdata !== data)
        bench_fail($sformatf("AXI read response for 0x%04h not held while rready was low", address));
    end
    responses++;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    rready = 1;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    rready = 0;
  endtask

endmodule
