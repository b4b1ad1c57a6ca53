// A clock path through a cell whose sense duty_path does not know.
module cedrela_corr (clk_pll, clk_core);
 input clk_pll;
 output clk_core;

 sg13g2_xor2_1 \u_clock_mux/u_test_mux  (.A(clk_pll),
    .B(1'b0),
    .X(clk_core));
endmodule
