// Glitch-free core clock mux between clk_pll and clk_fab, with the scan clock merged in.
module core_clock_mux (
  input  logic clk_pll,
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,    // raw pin, asserted asynchronously
  input  logic select_fab,    // request from the epoch controller, 1 = clk_fab
  output logic clk_core
);

  // PLL BRANCH
  // A core reset clears only the request synchronizers, which asks for
  // clk_pll. The enables then hand over as in a normal switch, so a reset
  // never cuts a pulse short.
  logic fab_request_meta_pll;
  logic fab_request_at_pll;
  logic fab_on_meta;
  logic fab_on_at_pll;
  logic pll_enable;
  logic fab_enable;

  always_ff @(posedge clk_pll or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fab_request_meta_pll <= 1'b0;
      fab_request_at_pll <= 1'b0;
    end else begin
      fab_request_meta_pll <= select_fab;
      fab_request_at_pll <= fab_request_meta_pll;
    end
  end

  always_ff @(posedge clk_pll) begin
    fab_on_meta <= fab_enable;
    fab_on_at_pll <= fab_on_meta;
    pll_enable <= ~fab_request_at_pll & ~fab_on_at_pll;
  end

  // FAB BRANCH
  logic fab_request_meta_fab;
  logic fab_request_at_fab;
  logic pll_on_meta;
  logic pll_on_at_fab;

  always_ff @(posedge clk_fab or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fab_request_meta_fab <= 1'b0;
      fab_request_at_fab <= 1'b0;
    end else begin
      fab_request_meta_fab <= select_fab;
      fab_request_at_fab <= fab_request_meta_fab;
    end
  end

  always_ff @(posedge clk_fab) begin
    pll_on_meta <= pll_enable;
    pll_on_at_fab <= pll_on_meta;
    fab_enable <= fab_request_at_fab & ~pll_on_at_fab;
  end

  // CLOCK PATH
  // Kit cells only, so that synthesis keeps the structure the timing
  // constraints name.
  logic pll_gated;
  logic fab_gated;
  logic pll_gated_n;
  logic fab_gated_n;
  logic mission_clk;

  sg13g2_lgcp_1 u_pll_gate (
    .CLK  (clk_pll),
    .GATE (pll_enable),
    .GCLK (pll_gated)
  );

  sg13g2_lgcp_1 u_fab_gate (
    .CLK  (clk_fab),
    .GATE (fab_enable),
    .GCLK (fab_gated)
  );

  // The merge is a NAND of the inverted gated clocks rather than an OR,
  // because the OR falls much later than it rises and shortens the low phase
  // of the core clock. The inverters' size evens out the rise and fall
  // delays of the whole clk_pll path.
  sg13g2_inv_8 u_pll_invert (
    .A (pll_gated),
    .Y (pll_gated_n)
  );

  sg13g2_inv_8 u_fab_invert (
    .A (fab_gated),
    .Y (fab_gated_n)
  );

  sg13g2_nand2_2 u_merge (
    .A (pll_gated_n),
    .B (fab_gated_n),
    .Y (mission_clk)
  );

  sg13g2_mux2_2 u_test_mux (
    .A0 (mission_clk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_core)
  );

endmodule
