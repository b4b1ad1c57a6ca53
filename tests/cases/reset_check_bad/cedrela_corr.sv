// Stand-in top whose interrupt comes from a register that no reset clears.
module cedrela_corr (
  input  logic        clk_pll,
  input  logic        clk_fab,
  input  logic        clk_smp,
  input  logic        rst_fab_n,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        irq,
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,
  output logic [1:0]  ant_sel,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // AXI4-LITE
  // One access at a time, answered in the cycle after it is taken.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_awready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
      s_axil_wready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
      s_axil_bvalid <= s_axil_awready || (s_axil_bvalid && !s_axil_bready);
      s_axil_arready <= s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
      s_axil_rvalid <= s_axil_arready || (s_axil_rvalid && !s_axil_rready);
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = 32'hCED0C007;
  assign m_axis_tdata = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign ant_sel = 2'd0;
  assign scan_out = '0;

  // INTERRUPT
  // The register keeps its own value and has no reset, so it never leaves X.
  logic pending;

  always_ff @(posedge clk_fab) begin
    pending <= pending;
  end

  assign irq = pending;

endmodule
