// Block partial sums of every channel and tap.
module partial_sums
  import cedrela_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  // STEP STAGE
  input  logic                        step_valid,
  input  logic [2:0]                  step_channel,
  input  logic                        step_first,        // first round of a block
  input  logic signed [4:0]           term_i [TAPS],
  input  logic signed [4:0]           term_q [TAPS],

  // WRITE STAGE
  input  logic                        write_valid,
  input  logic [2:0]                  write_channel,
  input  logic                        write_block_end,

  // DUMP READ
  input  logic [2:0]                  dump_channel,
  input  logic [2:0]                  dump_tap,
  output logic signed [PSUM_BITS-1:0] dump_sum_i,
  output logic signed [PSUM_BITS-1:0] dump_sum_q
);

  logic signed [PSUM_BITS-1:0] working_i [CHANNELS][TAPS];
  logic signed [PSUM_BITS-1:0] working_q [CHANNELS][TAPS];
  logic signed [PSUM_BITS-1:0] finished_i [CHANNELS][TAPS];
  logic signed [PSUM_BITS-1:0] finished_q [CHANNELS][TAPS];
  logic signed [PSUM_BITS-1:0] sum_i [TAPS];
  logic signed [PSUM_BITS-1:0] sum_q [TAPS];

  // ACCUMULATE
  // The first round of a block starts from zero instead of the old sum.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic signed [PSUM_BITS-1:0] base_i;
    logic signed [PSUM_BITS-1:0] base_q;

    assign base_i = step_first ? '0 : working_i[step_channel][t];
    assign base_q = step_first ? '0 : working_q[step_channel][t];

    always_ff @(posedge clk) begin
      if (step_valid) begin
        sum_i[t] <= base_i + PSUM_BITS'(term_i[t]);
        sum_q[t] <= base_q + PSUM_BITS'(term_q[t]);
      end
    end
  end

  // BANKS
  // The last round of a block writes its sums into both banks. The finished
  // bank then holds them until the same channel ends its next block.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic working_clk;
    logic finished_clk;

    clock_gate u_working_gate (
      .clk         (clk),
      .enable      (write_valid && (write_channel == c)),
      .test_enable (scan_en),
      .gated_clk   (working_clk)
    );

    clock_gate u_finished_gate (
      .clk         (clk),
      .enable      (write_valid && write_block_end && (write_channel == c)),
      .test_enable (scan_en),
      .gated_clk   (finished_clk)
    );

    logic signed [PSUM_BITS-1:0] working_value_i [TAPS];
    logic signed [PSUM_BITS-1:0] working_value_q [TAPS];
    logic signed [PSUM_BITS-1:0] finished_value_i [TAPS];
    logic signed [PSUM_BITS-1:0] finished_value_q [TAPS];

    always_ff @(posedge working_clk) begin
      working_value_i <= sum_i;
      working_value_q <= sum_q;
    end

    always_ff @(posedge finished_clk) begin
      finished_value_i <= sum_i;
      finished_value_q <= sum_q;
    end

    assign working_i[c] = working_value_i;
    assign working_q[c] = working_value_q;
    assign finished_i[c] = finished_value_i;
    assign finished_q[c] = finished_value_q;
  end

  // DUMP READ
  assign dump_sum_i = finished_i[dump_channel][dump_tap];
  assign dump_sum_q = finished_q[dump_channel][dump_tap];

endmodule
