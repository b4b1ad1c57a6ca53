// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,     // raw reset, asserted asynchronously
  input  logic test_mode,    // scan: the raw pin drives the reset
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test bypass so that scan controls the reset directly
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
