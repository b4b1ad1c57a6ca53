module variant_000 (input clk, input enable, output tree);
  wire leaf, gated, mission, out;
  sg13g2_buf_1 leaf_buffer (.A(clk), .X(leaf));
  sg13g2_lgcp_1 gate (.CLK(leaf), .GATE(enable), .GCLK(gated));
  sg13g2_or2_2 merge (.A(gated), .B(1'b0), .X(mission));
  sg13g2_mux2_2 test_mux (.A0(mission), .A1(1'b0), .S(1'b0), .X(out));
endmodule
