// Prompt-tap phases by an iterative vectoring CORDIC, and offsets against the reference antenna.
module phase_estimator (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        clear,              // drops the channel in progress

  // PROMPT ENTRIES, ANTENNA 3 LAST
  input  logic        entry_valid,
  input  logic [31:0] entry,              // {I, Q}
  input  logic [1:0]  entry_antenna,
  input  logic        entry_last,
  output logic        entry_ready,        // an entry registered now is taken next cycle
  input  logic [1:0]  ref_antenna,        // held until the offsets are taken
  input  logic [3:0]  written,            // held from the last entry until the offsets are taken

  // OFFSETS OF ANTENNAS REF + 1, REF + 2, REF + 3
  output logic        offsets_valid,
  output logic [15:0] offset1,
  output logic [15:0] offset2,
  output logic [15:0] offset3,
  input  logic        offsets_taken
);

  localparam int WIDTH = 19;

  // Two stages in a ring: a phase enters the even stage and alternates
  // between the stages, one iteration a cycle, so two phases are in flight.
  logic                    even_valid;
  logic signed [WIDTH-1:0] even_x;
  logic signed [WIDTH-1:0] even_y;
  logic [15:0]             even_z;
  logic [2:0]              even_step;     // iteration 2 step
  logic [2:0]              even_tag;      // {last, antenna}
  logic                    odd_valid;
  logic signed [WIDTH-1:0] odd_x;
  logic signed [WIDTH-1:0] odd_y;
  logic [15:0]             odd_z;
  logic [2:0]              odd_step;      // iteration 2 step + 1
  logic [2:0]              odd_tag;

  logic [14:0]             entry_spread;
  logic [4:0]              entry_shift;
  logic signed [WIDTH-1:0] entry_x;
  logic signed [WIDTH-1:0] entry_y;
  logic signed [WIDTH-1:0] even_x_next;
  logic signed [WIDTH-1:0] even_y_next;
  logic [15:0]             even_z_next;
  logic signed [WIDTH-1:0] odd_x_next;
  logic signed [WIDTH-1:0] odd_y_next;
  logic [15:0]             odd_z_next;
  logic                    odd_final;
  logic                    odd_returns;

  logic [15:0] phase [0:3];
  logic        finish;
  logic        rotate_valid;
  logic [15:0] reference_phase;
  logic [15:0] rotated_phase [1:3];
  logic [3:1]  rotated_present;
  logic [3:0]  phase_clk;
  logic        rotate_clk;
  logic        offset_clk;

  function automatic logic [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  // SCALE
  // Both parts are multiplied by 2^s, with s the largest count up to 16 for
  // which both products lie in -65,536 to 65,535, so that small sums keep
  // their angle through every iteration. A bit below the sign that differs
  // from it in either part bounds s: s is one more than the count of leading
  // bits that agree with the sign in both parts.
  assign entry_spread = (entry[30:16] ^ {15{entry[31]}}) | (entry[14:0] ^ {15{entry[15]}});

  always_comb begin
    entry_shift = 5'd16;
    for (int position = 0; position < 15; position++) begin
      if (entry_spread[position]) begin
        entry_shift = 5'(15 - position);
      end
    end
  end

  assign entry_x = {{(WIDTH - 16){entry[31]}}, entry[31:16]} <<< entry_shift;
  assign entry_y = {{(WIDTH - 16){entry[15]}}, entry[15:0]} <<< entry_shift;

  // FOLD INTO THE RIGHT HALF PLANE

  // ITERATIONS
  always_comb begin
    if (!even_y[WIDTH-1]) begin
      even_x_next = even_x + (even_y >>> {even_step, 1'b0});
      even_y_next = even_y - (even_x >>> {even_step, 1'b0});
      even_z_next = even_z + angle({even_step, 1'b0});
    end else begin
      even_x_next = even_x - (even_y >>> {even_step, 1'b0});
      even_y_next = even_y + (even_x >>> {even_step, 1'b0});
      even_z_next = even_z - angle({even_step, 1'b0});
    end

    if (!odd_y[WIDTH-1]) begin
      odd_x_next = odd_x + (odd_y >>> {odd_step, 1'b1});
      odd_y_next = odd_y - (odd_x >>> {odd_step, 1'b1});
      odd_z_next = odd_z + angle({odd_step, 1'b1});
    end else begin
      odd_x_next = odd_x - (odd_y >>> {odd_step, 1'b1});
      odd_y_next = odd_y + (odd_x >>> {odd_step, 1'b1});
      odd_z_next = odd_z - angle({odd_step, 1'b1});
    end
  end

  assign odd_final = odd_valid && (odd_step == 3'd6);
  assign odd_returns = odd_valid && (odd_step != 3'd6);

  // The even stage is free for an entry on the next edge when nothing comes
  // back from the odd stage then, which is decided by what it holds now.
  assign entry_ready = !even_valid || (even_step == 3'd6);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else if (clear) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else begin
      odd_valid <= even_valid;
      even_valid <= odd_returns || entry_valid;
    end
  end

  // The data registers take no reset: the valid bits mark the live stages
  always_ff @(posedge clk_core) begin
    odd_x <= even_x_next;
    odd_y <= even_y_next;
    odd_z <= even_z_next;
    odd_step <= even_step;
    odd_tag <= even_tag;

    if (odd_returns) begin
      even_x <= odd_x_next;
      even_y <= odd_y_next;
      even_z <= odd_z_next;
      even_step <= odd_step + 3'd1;
      even_tag <= odd_tag;
    end else begin
      even_step <= 3'd0;
      even_tag <= {entry_last, entry_antenna};
      if (entry_x < 0) begin
        even_x <= -entry_x;
        even_y <= -entry_y;
        even_z <= 16'd32768;
      end else begin
        even_x <= entry_x;
        even_y <= entry_y;
        even_z <= 16'd0;
      end
    end
  end

  // PHASES
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      finish <= 1'b0;
    end else begin
      finish <= odd_final && odd_tag[2] && !clear;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_phase
    logic        phase_load;
    logic [15:0] phase_value;

    assign phase_load = odd_final && (odd_tag[1:0] == 2'(antenna));

    // Open in reset too, because a two-state simulator that starts with the
    // reset low sees no falling edge and resets the flops only on a clock
    // edge.
    clock_gate u_phase_gate (
      .clk         (clk_core),
      .enable      (phase_load || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[antenna])
    );

    always_ff @(posedge phase_clk[antenna] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        phase_value <= 16'd0;
      end else begin
        phase_value <= odd_z_next;
      end
    end

    assign phase[antenna] = phase_value;
  end

  // OFFSETS
  // Rotated to the reference first, then subtracted, for timing
  clock_gate u_rotate_gate (
    .clk         (clk_core),
    .enable      (finish || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  clock_gate u_offset_gate (
    .clk         (clk_core),
    .enable      ((rotate_valid && !clear) || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= finish && !clear;
    end
  end

  always_ff @(posedge rotate_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reference_phase <= 16'd0;
      for (int step = 1; step < 4; step++) begin
        rotated_phase[step] <= 16'd0;
      end
      rotated_present <= 3'd0;
    end else begin
      reference_phase <= phase[ref_antenna];
      for (int step = 1; step < 4; step++) begin
        rotated_phase[step] <= phase[ref_antenna + 2'(step)];
        rotated_present[step] <= written[ref_antenna + 2'(step)] && written[ref_antenna];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offsets_valid <= 1'b0;
    end else begin
      if (clear) begin
        offsets_valid <= 1'b0;
      end else if (rotate_valid) begin
        offsets_valid <= 1'b1;
      end else if (offsets_taken) begin
        offsets_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge offset_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offset1 <= 16'd0;
      offset2 <= 16'd0;
      offset3 <= 16'd0;
    end else begin
      offset1 <= rotated_present[1] ? rotated_phase[1] - reference_phase : 16'd0;
      offset2 <= rotated_present[2] ? rotated_phase[2] - reference_phase : 16'd0;
      offset3 <= rotated_present[3] ? rotated_phase[3] - reference_phase : 16'd0;
    end
  end

endmodule
