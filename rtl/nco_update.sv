// Carrier and code NCO step of one channel slot.
module nco_update
  import cedrela_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  // STATE READ
  input  logic        read_valid,
  input  logic        read_double,          // catch-up round
  input  logic [31:0] read_carrier_phase,
  input  logic [31:0] read_carrier_frequency,
  input  logic [31:0] read_code_phase,
  input  logic [30:0] read_code_rate,
  input  logic [1:0]  read_subchip,
  input  logic [11:0] read_chip,
  input  logic [11:0] read_length_minus_one,
  input  logic        read_spacing,
  input  logic        read_boc,
  input  logic        read_enable,
  input  logic        read_priming,
  input  logic        read_buffer_select,
  input  logic        read_need_current,
  input  logic        read_need_next,

  // ADD STAGE
  input  logic        add_valid,
  output logic        fetch_valid,
  output logic [6:0]  fetch_word,
  output logic        fetch_buffer,
  output logic [4:0]  add_chip_bit,         // position in the current word
  output logic        add_buffer_select,

  // STEP STAGE
  input  logic        step_valid,
  output logic        step_tick,
  output logic        step_advance,
  output logic        step_crossing,
  output logic        step_half_phase,
  output logic        step_boc,
  output logic        step_priming,

  // STATE WRITE
  output logic [31:0] write_carrier_phase,
  output logic [31:0] write_code_phase,
  output logic [1:0]  write_subchip,
  output logic [11:0] write_chip,
  output logic        write_buffer_select,
  output logic        write_need_current,
  output logic        write_need_next,
  output logic        write_enable,
  output logic        write_priming
);

  // STAGE CLOCKS
  // Stage registers load only for a valid slot and hold in between.
  logic add_clk;
  logic step_clk;
  logic write_clk;

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // READ TO ADD
  logic [31:0] add_carrier_phase;
  logic [31:0] add_carrier_step;
  logic [31:0] add_code_phase;
  logic [31:0] add_code_step;
  logic [1:0]  add_subchip;
  logic [11:0] add_chip;
  logic [11:0] add_length_minus_one;
  logic        add_spacing;
  logic        add_boc;
  logic        add_enable;
  logic        add_priming;
  logic        add_need_current;
  logic        add_need_next;

  // PHASE STEPS
  // A disabled channel steps by zero, so its state is written back
  // unchanged. A catch-up round steps twice as far, which gives at most one
  // tick because the rate is below 2^31.
  logic [31:0] carrier_step;
  logic [31:0] code_step;

  always_comb begin
    if (!read_enable) begin
      carrier_step = '0;
      code_step = '0;
    end else if (read_double) begin
      carrier_step = {read_carrier_frequency[30:0], 1'b0};
      code_step = {read_code_rate, 1'b0};
    end else begin
      carrier_step = read_carrier_frequency;
      code_step = {1'b0, read_code_rate};
    end
  end

  always_ff @(posedge add_clk) begin
    add_carrier_phase <= read_carrier_phase;
    add_carrier_step <= carrier_step;
    add_code_phase <= read_code_phase;
    add_code_step <= code_step;
    add_subchip <= read_subchip;
    add_chip <= read_chip;
    add_length_minus_one <= read_length_minus_one;
    add_spacing <= read_spacing;
    add_boc <= read_boc;
    add_enable <= read_enable;
    add_priming <= read_priming;
    add_buffer_select <= read_buffer_select;
    add_need_current <= read_need_current;
    add_need_next <= read_need_next;
  end

  // PHASE ADDS
  logic [31:0] carrier_sum;
  logic [31:0] code_sum;
  logic        tick;

  assign carrier_sum = add_carrier_phase + add_carrier_step;
  assign {tick, code_sum} = {1'b0, add_code_phase} + {1'b0, add_code_step};

  // SUB-CHIP AND CHIP COUNTS
  // The sub-chip index wraps past 1 (half chip) or 3 (quarter chip), and the
  // chip index wraps at the code length, or beyond it for an index written
  // out of range.
  logic        subchip_wrap;
  logic [1:0]  subchip_next;
  logic        chip_wrap;
  logic [11:0] chip_next;
  logic        word_cross;

  assign subchip_wrap = add_spacing ? (add_subchip == 2'd3) : (add_subchip != 2'd0);
  assign subchip_next = subchip_wrap ? 2'd0 : add_subchip + 2'd1;
  assign chip_wrap = add_chip >= add_length_minus_one;
  assign chip_next = chip_wrap ? 12'd0 : add_chip + 12'd1;
  assign word_cross = chip_wrap | (add_chip[4:0] == 5'd31);

  // CODE WORD REQUEST
  // The current word is fetched first, then the word after it, which is
  // word 0 past the last word of the code.
  logic [6:0] word_current;
  logic [6:0] word_last;
  logic [6:0] word_following;
  logic       fetch_current;
  logic       fetch_next;

  assign word_current = add_chip[11:5];
  assign word_last = add_length_minus_one[11:5];
  assign word_following = (word_current >= word_last) ? 7'd0 : word_current + 7'd1;
  assign fetch_current = add_enable & add_need_current;
  assign fetch_next = add_enable & ~add_need_current & add_need_next;
  assign fetch_valid = add_valid & (fetch_current | fetch_next);
  assign fetch_word = fetch_current ? word_current : word_following;
  assign fetch_buffer = fetch_current ? add_buffer_select : ~add_buffer_select;
  assign add_chip_bit = add_chip[4:0];

  // ADD TO STEP
  logic [31:0] step_carrier_phase;
  logic        step_enable;
  logic [31:0] step_code_phase;
  logic [1:0]  step_subchip;
  logic [1:0]  step_subchip_next;
  logic        step_subchip_wrap;
  logic [11:0] step_chip;
  logic [11:0] step_chip_next;
  logic        step_word_cross;
  logic        step_spacing;
  logic        step_buffer_select;
  logic        step_need_current;
  logic        step_need_next;

  always_ff @(posedge step_clk) begin
    step_carrier_phase <= carrier_sum;
    step_code_phase <= code_sum;
    step_tick <= tick;
    step_subchip <= add_subchip;
    step_subchip_next <= subchip_next;
    step_subchip_wrap <= subchip_wrap;
    step_chip <= add_chip;
    step_chip_next <= chip_next;
    step_word_cross <= word_cross;
    step_spacing <= add_spacing;
    step_boc <= add_boc;
    step_priming <= add_priming;
    step_enable <= add_enable;
    step_buffer_select <= add_buffer_select;
    step_need_current <= add_need_current & ~fetch_current;
    step_need_next <= add_need_next & ~fetch_next;
  end

  // CHIP STEP
  // A word crossing swaps the two code buffers. The word that was next is
  // now current, and the buffer left behind is refilled with the word after.
  logic [1:0]  subchip_new;
  logic [11:0] chip_new;

  assign step_advance = step_tick & step_subchip_wrap;
  assign step_crossing = step_advance & step_word_cross;
  assign subchip_new = step_tick ? step_subchip_next : step_subchip;
  assign chip_new = step_advance ? step_chip_next : step_chip;
  assign step_half_phase = step_spacing ? subchip_new[1] : subchip_new[0];

  // STEP TO WRITE
  always_ff @(posedge write_clk) begin
    write_carrier_phase <= step_carrier_phase;
    write_code_phase <= step_code_phase;
    write_subchip <= subchip_new;
    write_chip <= chip_new;
    write_buffer_select <= step_buffer_select ^ step_crossing;
    write_need_current <= step_crossing ? step_need_next : step_need_current;
    write_need_next <= step_crossing | step_need_next;
    write_enable <= step_enable;
    write_priming <= step_priming;
  end

endmodule
