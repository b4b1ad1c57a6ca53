// Round issue, block and epoch counting, bank swap and mode switch sequencing.
module epoch_control (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // SAMPLE FIFO
  input  logic [6:0]  fifo_level,
  input  logic [7:0]  fifo_head,          // {i, q, antenna, blank, block_start}
  input  logic [1:0]  fifo_second,       // {blank, block_start}
  output logic        pop_one,
  output logic        pop_two,

  // CORE_CTRL
  input  logic [15:0] ctrl_epoch_blocks,
  input  logic        ctrl_mode,
  input  logic [1:0]  ctrl_ref_antenna,
  input  logic        restart,            // one cycle

  // ROUNDS TO THE SLICES
  output logic        round_valid,
  output logic [1:0]  round_i,
  output logic [1:0]  round_q,
  output logic [1:0]  round_antenna,
  output logic        round_blank,
  output logic        round_double,
  output logic        round_epoch_start,
  output logic        round_block_end,
  output logic        round_epoch_end,
  output logic        round_bank,
  output logic        round_mode,

  // CLOCK MUX REQUEST
  output logic        select_fab,

  // CORE_STATUS
  output logic        status_mode,
  output logic        status_waiting,
  output logic [15:0] status_epoch,

  // EPOCH RECORDS FOR THE PACKER
  output logic        epoch_started,      // one cycle with the first round
  output logic        epoch_started_bank,
  output logic [4:0]  bank_epoch [0:1],
  output logic        bank_mode [0:1],
  output logic [1:0]  bank_ref_antenna [0:1]
);

  logic        waiting;
  logic        boundary;              // next round opens an epoch
  logic        mode;
  logic        bank;
  logic [15:0] epoch;
  logic [15:0] block_count;
  logic [15:0] epoch_blocks;
  logic [3:0]  position;
  logic [2:0]  gap;
  logic [3:0]  switch_wait;

  logic        head_blank;
  logic        head_block_start;
  logic        second_blank;
  logic        second_block_start;
  logic        slot_open;
  logic        discard;
  logic        opening;
  logic        switch_start;
  logic        switch_early;
  logic        issue;
  logic        double;
  logic [3:0]  first_position;
  logic [3:0]  last_position;
  logic        block_end;
  logic        epoch_end;
  logic [15:0] requested_blocks;
  logic        next_bank;
  logic        slot_clk;
  logic        record_clk;

  assign head_blank = fifo_head[1];
  assign head_block_start = fifo_head[0];
  assign second_blank = fifo_second[1];
  assign second_block_start = fifo_second[0];

  // ROUND DECISION
  assign slot_open = (gap == 3'd0) && (switch_wait == 4'd0) && (fifo_level != 7'd0);
  assign discard = slot_open && waiting && !head_block_start;
  assign opening = boundary || waiting;
  assign switch_start = slot_open && !discard && opening && (ctrl_mode != select_fab);
  assign issue = slot_open && !discard && !switch_start;

  assign first_position = head_block_start ? 4'd0 : position;
  assign double = (fifo_level > 7'd4) && head_blank && second_blank && !second_block_start && (first_position != 4'd15);
  assign last_position = first_position + {3'd0, double};
  assign block_end = (last_position == 4'd15);
  assign requested_blocks = (ctrl_epoch_blocks < 16'd40) ? 16'd40 : ctrl_epoch_blocks;
  assign epoch_end = block_end && (opening ? (requested_blocks == 16'd1) : (block_count == epoch_blocks - 16'd1));
  // Epochs take the banks in turn. A restart that abandons an epoch hands
  // its bank back (below), so that epoch 0 never opens in the bank of a
  // completed epoch whose last block may still be dumped or packed. The
  // bank resets to 1, so that epoch 0 after a core reset takes bank 0.
  assign next_bank = ~bank;

  // A mode change already requested at the epoch's last round switches the
  // mux right after it, so the clock stop overlaps the round spacing.
  assign switch_early = issue && epoch_end && (ctrl_mode != select_fab);

  assign pop_one = discard || (issue && !double);
  assign pop_two = issue && double;

  // GATED CLOCKS
  // Rounds and epoch records change only at an open slot, or at a restart.
  // Both gates are also open in reset, because a two-state simulator that
  // starts with the reset low sees no falling edge and resets the flops only
  // on a clock edge.
  clock_gate u_slot_gate (
    .clk         (clk_core),
    .enable      (slot_open || restart || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  clock_gate u_record_gate (
    .clk         (clk_core),
    .enable      ((slot_open && opening) || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // EPOCH STATE
  always_ff @(posedge slot_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      waiting <= 1'b1;
      boundary <= 1'b0;
      mode <= 1'b0;
      bank <= 1'b1;
      epoch <= 16'd0;
      block_count <= 16'd0;
      epoch_blocks <= 16'd40;
      position <= 4'd0;
    end else if (restart) begin
      waiting <= 1'b1;
      boundary <= 1'b0;
      position <= 4'd0;
      // An epoch in progress is abandoned, and the next one reuses its bank.
      // Between epochs, or at the epoch's last round, which still goes to
      // the slices, the epoch is complete and its bank is kept.
      if (!waiting && !boundary && !(issue && epoch_end)) begin
        bank <= ~bank;
      end
    end else if (issue) begin
      waiting <= 1'b0;
      boundary <= epoch_end;
      position <= last_position + 4'd1;
      if (opening) begin
        mode <= select_fab;
        bank <= next_bank;
        epoch <= waiting ? 16'd0 : epoch + 16'd1;
        epoch_blocks <= requested_blocks;
        block_count <= {15'd0, block_end};
      end else if (block_end) begin
        block_count <= block_count + 16'd1;
      end
    end
  end

  // ROUND SPACING AND MODE SWITCH
  // The first round in a new mode is at least eight cycles behind the last
  // round of the old one. A switch at the last round counts them from that
  // round, and a later one waits eight cycles after the request.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gap <= 3'd0;
      switch_wait <= 4'd0;
      select_fab <= 1'b0;
    end else begin
      if (switch_early) begin
        gap <= 3'd7;
      end else if (issue) begin
        gap <= select_fab ? 3'd3 : 3'd7;
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end
      if (switch_early) begin
        select_fab <= ctrl_mode;
      end else if (switch_start) begin
        select_fab <= ctrl_mode;
        switch_wait <= 4'd8;
      end else if (switch_wait != 4'd0) begin
        switch_wait <= switch_wait - 4'd1;
      end
    end
  end

  // ROUND REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= issue;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_i <= 2'd0;
      round_q <= 2'd0;
      round_antenna <= 2'd0;
      round_blank <= 1'b0;
      round_double <= 1'b0;
      round_epoch_start <= 1'b0;
      round_block_end <= 1'b0;
      round_epoch_end <= 1'b0;
      round_bank <= 1'b0;
      round_mode <= 1'b0;
    end else if (issue) begin
      round_i <= fifo_head[7:6];
      round_q <= fifo_head[5:4];
      round_antenna <= fifo_head[3:2];
      round_blank <= head_blank;
      round_double <= double;
      round_epoch_start <= opening;
      round_block_end <= block_end;
      round_epoch_end <= epoch_end;
      round_bank <= opening ? next_bank : bank;
      round_mode <= opening ? select_fab : mode;
    end
  end

  // EPOCH RECORDS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      epoch_started <= 1'b0;
    end else begin
      epoch_started <= issue && opening;
    end
  end

  always_ff @(posedge record_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      epoch_started_bank <= 1'b0;
      bank_epoch[0] <= 5'd0;
      bank_epoch[1] <= 5'd0;
      bank_mode[0] <= 1'b0;
      bank_mode[1] <= 1'b0;
      bank_ref_antenna[0] <= 2'd0;
      bank_ref_antenna[1] <= 2'd0;
    end else if (issue && opening) begin
      epoch_started_bank <= next_bank;
      bank_epoch[next_bank] <= waiting ? 5'd0 : epoch[4:0] + 5'd1;
      bank_mode[next_bank] <= select_fab;
      bank_ref_antenna[next_bank] <= ctrl_ref_antenna;
    end
  end

  assign status_mode = mode;
  assign status_waiting = waiting;
  assign status_epoch = epoch;

endmodule
