// Replica delay line of one channel slot, shifted at each sub-chip tick.
module tap_line
  import cedrela_pkg::*;
(
  input  logic            clk,

  input  logic            read_valid,
  input  logic [TAPS-1:0] read_line,

  // CODE BITS AT THE ADD STAGE
  input  logic            add_valid,
  input  logic            candidate_stay,     // chip unchanged
  input  logic            candidate_step,     // next chip in the same word
  input  logic            candidate_cross,    // first chip of the next word

  // STEP STAGE
  input  logic            step_valid,
  input  logic            step_tick,
  input  logic            step_advance,
  input  logic            step_crossing,
  input  logic            step_half_phase,
  input  logic            step_boc,
  input  logic            step_priming,
  output logic [TAPS-1:0] step_line,

  output logic [TAPS-1:0] write_line
);

  // PIPELINE
  logic [TAPS-1:0] add_line;
  logic            step_candidate_stay;
  logic            step_candidate_step;
  logic            step_candidate_cross;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      add_line <= read_line;
    end
    if (add_valid) begin
      step_line <= add_line;
      step_candidate_stay <= candidate_stay;
      step_candidate_step <= candidate_step;
      step_candidate_cross <= candidate_cross;
    end
  end

  // REPLICA BIT
  // A priming channel shifts in zeros until its code words are in place.
  logic code_bit;
  logic replica;
  logic line_input;

  always_comb begin
    if (step_crossing) begin
      code_bit = step_candidate_cross;
    end else if (step_advance) begin
      code_bit = step_candidate_step;
    end else begin
      code_bit = step_candidate_stay;
    end
  end

  assign replica = code_bit ^ (step_boc & step_half_phase);
  assign line_input = ~step_priming & replica;

  // SHIFT
  always_ff @(posedge clk) begin
    if (step_valid) begin
      if (step_tick) begin
        write_line <= {step_line[TAPS-2:0], line_input};
      end else begin
        write_line <= step_line;
      end
    end
  end

endmodule
