// Core clock through the test mux cell, gated to slice 0 by clk_smp, which cuts high phases short.
module cedrela_corr (clk_pll, clk_fab, clk_smp, rst_fab_n, rst_core_n, rst_smp_n,
    s_axil_awaddr, s_axil_awprot, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb, s_axil_wvalid,
    s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_bready, s_axil_araddr, s_axil_arprot, s_axil_arvalid,
    s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready, m_axis_tdata, m_axis_tvalid,
    m_axis_tready, m_axis_tlast, irq, smp_i, smp_q, ant_sel, scan_clk, scan_en, test_mode, scan_in, scan_out);
 input clk_pll;
 input clk_fab;
 input clk_smp;
 input rst_fab_n;
 input rst_core_n;
 input rst_smp_n;
 input [15:0] s_axil_awaddr;
 input [2:0] s_axil_awprot;
 input s_axil_awvalid;
 output s_axil_awready;
 input [31:0] s_axil_wdata;
 input [3:0] s_axil_wstrb;
 input s_axil_wvalid;
 output s_axil_wready;
 output [1:0] s_axil_bresp;
 output s_axil_bvalid;
 input s_axil_bready;
 input [15:0] s_axil_araddr;
 input [2:0] s_axil_arprot;
 input s_axil_arvalid;
 output s_axil_arready;
 output [31:0] s_axil_rdata;
 output [1:0] s_axil_rresp;
 output s_axil_rvalid;
 input s_axil_rready;
 output [63:0] m_axis_tdata;
 output m_axis_tvalid;
 input m_axis_tready;
 output m_axis_tlast;
 output irq;
 input [1:0] smp_i;
 input [1:0] smp_q;
 output [1:0] ant_sel;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [10:0] scan_in;
 output [10:0] scan_out;
 wire \u_clock_mux/clk_core ;
 wire slice_clock;

 sg13g2_mux2_2 \u_clock_mux/u_test_mux  (.A0(clk_pll), .A1(scan_clk), .S(test_mode), .X(\u_clock_mux/clk_core ));
 sg13g2_and2_1 slice_gate (.A(\u_clock_mux/clk_core ), .B(clk_smp), .X(slice_clock));
 corr_slice u_slice0 (.clk_core(slice_clock));

 assign s_axil_awready = 1'b0;
 assign s_axil_wready = 1'b0;
 assign s_axil_bresp = 2'b00;
 assign s_axil_bvalid = 1'b0;
 assign s_axil_arready = 1'b0;
 assign s_axil_rdata = 32'h00000000;
 assign s_axil_rresp = 2'b00;
 assign s_axil_rvalid = 1'b0;
 assign m_axis_tdata = 64'h0000000000000000;
 assign m_axis_tvalid = 1'b0;
 assign m_axis_tlast = 1'b0;
 assign irq = 1'b0;
 assign ant_sel = 2'b00;
 assign scan_out = 11'b00000000000;
endmodule

module corr_slice (clk_core);
 input clk_core;
endmodule
