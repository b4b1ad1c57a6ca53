// Sample pin registers on the rising edge of clk_smp.
module sample_capture (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic [1:0] smp_i,
  input  logic [1:0] smp_q,
  output logic [1:0] sample_i,
  output logic [1:0] sample_q
);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_i <= 2'd0;
      sample_q <= 2'd0;
    end else begin
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

endmodule
