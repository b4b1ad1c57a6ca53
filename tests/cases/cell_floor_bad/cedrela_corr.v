module cedrela_corr (clk_pll, rst_core_n, smp_i, ant_sel);
 input clk_pll;
 input rst_core_n;
 input smp_i;
 output ant_sel;
 wire tie_net;
 wire held;
 sg13g2_sdfrbpq_1 \u_antenna/held$_DFF_P_  (.CLK(clk_pll), .D(smp_i), .RESET_B(tie_net), .SCD(held), .SCE(rst_core_n), .Q(held));
 sg13g2_tiehi tie_0 (.L_HI(tie_net));
 sg13g2_buf_12 fanout7 (.A(held), .X(ant_sel));
endmodule
