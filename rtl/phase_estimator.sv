// Prompt-tap phases by a pipelined vectoring CORDIC, and offsets against the reference antenna.
module phase_estimator (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // PROMPT ENTRIES, ANTENNA 3 LAST
  input  logic        entry_valid,
  input  logic [31:0] entry,              // {I, Q}
  input  logic [1:0]  entry_antenna,
  input  logic        entry_last,
  input  logic [1:0]  ref_antenna,        // held until the offsets are taken
  input  logic [3:0]  written,            // held until the offsets are taken

  // OFFSETS OF ANTENNAS REF + 1, REF + 2, REF + 3
  output logic        offsets_valid,
  output logic [15:0] offset1,
  output logic [15:0] offset2,
  output logic [15:0] offset3,
  input  logic        offsets_taken
);

  localparam int STAGES = 14;
  localparam int WIDTH = 19;
  localparam logic [15:0] ANGLE [0:STAGES-1] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Stage 0 holds the folded vector, stage k the result of iteration k - 1
  logic signed [WIDTH-1:0] x [0:STAGES];
  logic signed [WIDTH-1:0] y [0:STAGES];
  logic [15:0]             z [0:STAGES];
  logic                    valid [0:STAGES];
  logic [2:0]              tag [0:STAGES];   // {last, antenna}

  logic signed [WIDTH-1:0] entry_x;
  logic signed [WIDTH-1:0] entry_y;

  logic [15:0] phase [0:3];
  logic        finish;
  logic        rotate_valid;
  logic [15:0] reference_phase;
  logic [15:0] rotated_phase [1:3];
  logic [3:1]  rotated_present;

  // FOLD INTO THE RIGHT HALF PLANE
  assign entry_x = {{(WIDTH - 16){entry[31]}}, entry[31:16]};
  assign entry_y = {{(WIDTH - 16){entry[15]}}, entry[15:0]};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= entry_valid;
    end
  end

  // The data registers take no enable: valid marks the live stages
  always_ff @(posedge clk_core) begin
    tag[0] <= {entry_last, entry_antenna};
    if (entry_x < 0) begin
      x[0] <= -entry_x;
      y[0] <= -entry_y;
      z[0] <= 16'd32768;
    end else begin
      x[0] <= entry_x;
      y[0] <= entry_y;
      z[0] <= 16'd0;
    end
  end

  // ITERATIONS
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_iteration
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        valid[stage + 1] <= 1'b0;
      end else begin
        valid[stage + 1] <= valid[stage];
      end
    end

    always_ff @(posedge clk_core) begin
      tag[stage + 1] <= tag[stage];
      if (y[stage] >= 0) begin
        x[stage + 1] <= x[stage] + (y[stage] >>> stage);
        y[stage + 1] <= y[stage] - (x[stage] >>> stage);
        z[stage + 1] <= z[stage] + ANGLE[stage];
      end else begin
        x[stage + 1] <= x[stage] - (y[stage] >>> stage);
        y[stage + 1] <= y[stage] + (x[stage] >>> stage);
        z[stage + 1] <= z[stage] - ANGLE[stage];
      end
    end
  end

  // PHASES
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        phase[antenna] <= 16'd0;
      end
      finish <= 1'b0;
    end else begin
      finish <= valid[STAGES] && tag[STAGES][2];
      if (valid[STAGES]) begin
        phase[tag[STAGES][1:0]] <= z[STAGES];
      end
    end
  end

  // OFFSETS
  // Rotated to the reference first, then subtracted, for timing
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rotate_valid <= 1'b0;
      reference_phase <= 16'd0;
      for (int step = 1; step < 4; step++) begin
        rotated_phase[step] <= 16'd0;
      end
      rotated_present <= 3'd0;
    end else begin
      rotate_valid <= finish;
      if (finish) begin
        reference_phase <= phase[ref_antenna];
        for (int step = 1; step < 4; step++) begin
          rotated_phase[step] <= phase[ref_antenna + 2'(step)];
          rotated_present[step] <= written[ref_antenna + 2'(step)] && written[ref_antenna];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offsets_valid <= 1'b0;
      offset1 <= 16'd0;
      offset2 <= 16'd0;
      offset3 <= 16'd0;
    end else begin
      if (rotate_valid) begin
        offsets_valid <= 1'b1;
        offset1 <= rotated_present[1] ? rotated_phase[1] - reference_phase : 16'd0;
        offset2 <= rotated_present[2] ? rotated_phase[2] - reference_phase : 16'd0;
        offset3 <= rotated_present[3] ? rotated_phase[3] - reference_phase : 16'd0;
      end else if (offsets_taken) begin
        offsets_valid <= 1'b0;
      end
    end
  end

endmodule
