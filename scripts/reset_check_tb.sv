`timescale 1ns / 1ps

module reset_check_tb;

  localparam realtime RELEASED = 400.0;      // last reset release
  localparam realtime SETTLED = 1400.0;      // checks start here
  localparam realtime END = 6000.0;

  // PINS
  logic        clk_pll = 0;
  logic        clk_fab = 0;
  logic        clk_smp = 0;
  logic        rst_fab_n = 0;
  logic        rst_core_n = 0;
  logic        rst_smp_n = 0;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        irq;
  logic [1:0]  ant_sel;
  logic [10:0] scan_out;

  cedrela_corr dut (
    .clk_pll        (clk_pll),
    .clk_fab        (clk_fab),
    .clk_smp        (clk_smp),
    .rst_fab_n      (rst_fab_n),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .irq            (irq),
    .smp_i          (2'd0),
    .smp_q          (2'd0),
    .ant_sel        (ant_sel),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // clk_fab rises with every other clk_pll rise; clk_smp runs off their grid.
  initial begin
    #2.0;
    forever begin
      clk_pll = 1;
      clk_fab = ~clk_fab;
      #4.25 clk_pll = 0;
      #4.25;
    end
  end

  initial begin
    #11.731;
    forever #34.0 clk_smp = ~clk_smp;
  end

  // RESETS
  // Asserted from the start, released off the clock grid, one domain at a time.
  initial begin
    #265.1 rst_fab_n = 1;
    #18.2 rst_core_n = 1;
    #(RELEASED - 265.1 - 18.2) rst_smp_n = 1;
  end

  // ONE WRITE AND ONE READ
  // Both response channels must then leave reset values behind them too.
  initial begin
    #(SETTLED + 600.0);
    @(posedge clk_fab) #1.0;
    s_axil_awaddr = 16'h0008;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    fork
      begin
        do @(posedge clk_fab); while (s_axil_awready !== 1'b1);
        #1.0 s_axil_awvalid = 0;
      end
      begin
        do @(posedge clk_fab); while (s_axil_wready !== 1'b1);
        #1.0 s_axil_wvalid = 0;
      end
    join
    wait (s_axil_bvalid === 1'b1);
    @(posedge clk_fab) #1.0;
    s_axil_araddr = 16'h0000;
    s_axil_arvalid = 1;
    do @(posedge clk_fab); while (s_axil_arready !== 1'b1);
    #1.0 s_axil_arvalid = 0;
    wait (s_axil_rvalid === 1'b1);
    $display("RESET ACCESS write answered %0d, read answered %0d with %h", s_axil_bresp, s_axil_rresp, s_axil_rdata);
  end

  // CONTROL OUTPUTS
  // Every falling edge of each clock after the settling time; the first
  // unknown value of each output is reported.
  string   names[11] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
                         "s_axil_rvalid", "s_axil_rresp", "m_axis_tvalid", "m_axis_tlast", "irq", "ant_sel"};
  bit      reported[11];
  longint  samples = 0;

  function automatic void look();
    logic [1:0] values[11];
    values = '{{1'b0, s_axil_awready}, {1'b0, s_axil_wready}, {1'b0, s_axil_bvalid}, s_axil_bresp,
               {1'b0, s_axil_arready}, {1'b0, s_axil_rvalid}, s_axil_rresp, {1'b0, m_axis_tvalid},
               {1'b0, m_axis_tlast}, {1'b0, irq}, ant_sel};
    samples++;
    for (int index = 0; index < 11; index++) begin
      if ($isunknown(values[index]) && !reported[index]) begin
        reported[index] = 1;
        if (names[index] inside {"s_axil_bresp", "s_axil_rresp", "ant_sel"})
          $display("RESET UNKNOWN %s = %b at %.1f ns", names[index], values[index], $realtime);
        else
          $display("RESET UNKNOWN %s = %b at %.1f ns", names[index], values[index][0], $realtime);
      end
    end
  endfunction

  always @(negedge clk_fab) if ($realtime >= SETTLED) look();
  always @(negedge clk_pll) if ($realtime >= SETTLED) look();
  always @(negedge clk_smp) if ($realtime >= SETTLED) look();

  initial begin
    #(END);
    $display("RESET CHECKED %0d samples from %.0f to %.0f ns", samples, SETTLED, END);
    $finish;
  end

endmodule
