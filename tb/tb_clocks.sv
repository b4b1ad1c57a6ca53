module tb_clocks (
  output logic clk_pll,
  output logic clk_fab,
  output logic clk_smp,
  output logic scan_clk
);

  real period_ns = 8.5;                  // clk_pll, from +period_ns
  real smp_ppm = 0.0;                    // positive runs fast; set before the first clk_smp edge

  // CLK_PLL AND CLK_FAB
  // clk_fab toggles on every clk_pll rise, so its rising edges fall on clk_pll's.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_pll = 0;
    clk_fab = 0;
    #2.0;
    forever begin
      clk_pll = 1;
      clk_fab = ~clk_fab;
      #(period_ns / 2.0);
      clk_pll = 0;
      #(period_ns / 2.0);
    end
  end

  // CLK_SMP
  // Edges are placed on an absolute grid so that rounding to the time
  // precision does not add up over a long run. The first edge sits off the
  // clk_pll grid, because the two are nominally 8:1.
  initial begin
    realtime start = 11.731;
    real     half;
    longint  edges = 0;
    clk_smp = 0;
    #(start);
    half = 34.0 / (1.0 + smp_ppm * 1.0e-6);
    forever begin
      clk_smp = ~clk_smp;
      edges++;
      #(start + edges * half - $realtime);
    end
  end

  // SCAN_CLK
  initial begin
    scan_clk = 0;
    #5.0;
    forever begin
      scan_clk = ~scan_clk;
      #20.0;
    end
  end

endmodule
