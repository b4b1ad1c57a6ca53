// Carrier wipeoff and signed tap terms of one channel slot.
module correlator
  import cedrela_pkg::*;
(
  input  logic                   clk,

  // READ STAGE
  input  logic                   read_valid,
  input  logic [1:0]             read_i,
  input  logic [1:0]             read_q,
  input  logic [2:0]             read_sector,       // carrier phase bits 31:29

  // ADD STAGE
  input  logic                   add_valid,

  // STEP STAGE
  input  logic                   step_contribute,
  input  logic [TAPS-1:0]        step_line,
  output logic signed [4:0]      term_i [TAPS],
  output logic signed [4:0]      term_q [TAPS]
);

  // READ TO ADD
  logic [1:0] add_i;
  logic [1:0] add_q;
  logic [2:0] add_sector;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      add_i <= read_i;
      add_q <= read_q;
      add_sector <= read_sector;
    end
  end

  // SAMPLE VALUES
  // Sign bit 1 negates, magnitude bit 0 gives 1 and 1 gives 3.
  logic signed [2:0] sample_i;
  logic signed [2:0] sample_q;

  assign sample_i = add_i[1] ? (add_i[0] ? -3'sd3 : -3'sd1) : (add_i[0] ? 3'sd3 : 3'sd1);
  assign sample_q = add_q[1] ? (add_q[0] ? -3'sd3 : -3'sd1) : (add_q[0] ? 3'sd3 : 3'sd1);

  // CARRIER TABLE
  logic signed [2:0] cosine;
  logic signed [2:0] sine;

  always_comb begin
    case (add_sector)
      3'd0: begin
        cosine = 3'sd2;
        sine = 3'sd1;
      end
      3'd1: begin
        cosine = 3'sd1;
        sine = 3'sd2;
      end
      3'd2: begin
        cosine = -3'sd1;
        sine = 3'sd2;
      end
      3'd3: begin
        cosine = -3'sd2;
        sine = 3'sd1;
      end
      3'd4: begin
        cosine = -3'sd2;
        sine = -3'sd1;
      end
      3'd5: begin
        cosine = -3'sd1;
        sine = -3'sd2;
      end
      3'd6: begin
        cosine = 3'sd1;
        sine = -3'sd2;
      end
      default: begin
        cosine = 3'sd2;
        sine = -3'sd1;
      end
    endcase
  end

  // WIPEOFF
  logic signed [4:0] wide_i;
  logic signed [4:0] wide_q;
  logic signed [4:0] wide_cosine;
  logic signed [4:0] wide_sine;
  logic signed [4:0] wiped_i;
  logic signed [4:0] wiped_q;
  logic signed [4:0] step_wiped_i;
  logic signed [4:0] step_wiped_q;

  assign wide_i = 5'(sample_i);
  assign wide_q = 5'(sample_q);
  assign wide_cosine = 5'(cosine);
  assign wide_sine = 5'(sine);
  assign wiped_i = wide_i * wide_cosine + wide_q * wide_sine;
  assign wiped_q = wide_q * wide_cosine - wide_i * wide_sine;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      step_wiped_i <= wiped_i;
      step_wiped_q <= wiped_q;
    end
  end

  // TAP TERMS
  // Replica bit 0 is +1 and 1 is -1. A blanked sample adds nothing.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    always_comb begin
      if (!step_contribute) begin
        term_i[t] = '0;
        term_q[t] = '0;
      end else if (step_line[t]) begin
        term_i[t] = -step_wiped_i;
        term_q[t] = -step_wiped_q;
      end else begin
        term_i[t] = step_wiped_i;
        term_q[t] = step_wiped_q;
      end
    end
  end

endmodule
