// Latch-based clock gate with a scan test enable, built from the kit's gate cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, keeps the gated clock running in shift
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
