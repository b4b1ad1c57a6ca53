module cedrela_corr (clk_pll, clk_core);
  input clk_pll;
  output clk_core;
  wire root_net;
  wire mission_clk;

  sg13g2_buf_8 clkbuf_0_clk_pll (.A(clk_pll),
    .X(root_net));
  sg13g2_or2_2 \u_clock_mux/u_merge  (.X(mission_clk),
    .B(1'b0),
    .A(root_net));
  sg13g2_mux2_2 \u_clock_mux/u_test_mux  (.A0(mission_clk),
    .A1(1'b0),
    .S(1'b0),
    .X(clk_core));
endmodule
