// Cedrela-CORR top: sample path, four correlator slices, phase estimation and the result stream.
module cedrela_corr
  import cedrela_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_pll,
  input  logic        clk_fab,
  input  logic        clk_smp,
  input  logic        rst_fab_n,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,

  // AXI4-LITE SLAVE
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

  // AXI4-STREAM MASTER
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        irq,

  // RF FRONT END
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,
  output logic [1:0]  ant_sel,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

endmodule
