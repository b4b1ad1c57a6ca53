// Antenna schedule that drives ant_sel and tags each captured sample.
module slot_sequencer (
  input  logic         clk_smp,
  input  logic         rst_smp_n,

  // SCHEDULE FROM THE REGISTERS
  input  logic         schedule_load,      // one cycle
  input  logic [119:0] schedule,           // {slot 7 .. slot 0, last_slot, tag_latency, run}

  // ANTENNA SELECT PIN
  output logic [1:0]   ant_sel,

  // TAG OF THE SAMPLE IN THE CAPTURE REGISTER
  output logic         tag_valid,
  output logic [1:0]   tag_antenna,
  output logic         tag_blank,
  output logic         tag_block_start
);

  // PENDING AND ACTIVE SCHEDULES
  logic         pending_run;
  logic         pending_new;
  logic [111:0] pending_slots;
  logic [2:0]   pending_last_slot;
  logic [3:0]   pending_latency;

  logic [111:0] active_slots;
  logic [2:0]   active_last_slot;
  logic [3:0]   active_latency;

  // POSITION OF THE SAMPLE ON ANT_SEL
  logic       running;
  logic [2:0] slot;
  logic [7:0] block;
  logic [3:0] sample;

  logic       start;
  logic       block_last;
  logic       slot_last;
  logic       wrap;
  logic       stop;
  logic       apply;
  logic [2:0] next_slot;
  logic [7:0] next_block;
  logic [3:0] next_sample;
  logic       next_running;

  logic [111:0] next_slots;
  logic [13:0]  next_fields;
  logic [7:0]   current_length;
  logic [7:0]   next_length;
  logic [3:0]   next_blank;
  logic [3:0]   next_blank_min;
  logic [3:0]   next_blank_used;

  // Tag of the sample on ant_sel, then delayed to meet the sample
  logic [4:0] tag_now;
  logic [4:0] tag_line [1:16];
  logic [4:0] tag_out;

  // SCHEDULE COMMANDS
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pending_run <= 1'b0;
      pending_new <= 1'b0;
      pending_slots <= '0;
      pending_last_slot <= 3'd0;
      pending_latency <= 4'd0;
    end else if (schedule_load) begin
      pending_run <= schedule[0];
      pending_new <= 1'b1;
      pending_latency <= schedule[4:1];
      pending_last_slot <= schedule[7:5];
      pending_slots <= schedule[119:8];
    end else if (apply) begin
      pending_new <= 1'b0;
    end
  end

  // STEP
  assign current_length = (active_slots[14*slot+6 +: 8] == 8'd0) ? 8'd1 : active_slots[14*slot+6 +: 8];

  assign block_last = (sample == 4'd15);
  assign slot_last = block_last && (block == current_length - 8'd1);
  assign wrap = slot_last && (slot == active_last_slot);
  assign stop = running && block_last && !pending_run;
  assign start = !running && pending_run;
  assign apply = start || (running && wrap && pending_new && !stop);

  always_comb begin
    next_running = running;
    next_slot = slot;
    next_block = block;
    next_sample = sample + 4'd1;
    if (start) begin
      next_running = 1'b1;
      next_slot = 3'd0;
      next_block = 8'd0;
      next_sample = 4'd0;
    end else if (stop) begin
      next_running = 1'b0;
      next_slot = 3'd0;
      next_block = 8'd0;
      next_sample = 4'd0;
    end else if (slot_last) begin
      next_block = 8'd0;
      if (wrap) begin
        next_slot = 3'd0;
      end else begin
        next_slot = slot + 3'd1;
      end
    end else if (block_last) begin
      next_block = block + 8'd1;
    end
  end

  // FIELDS OF THE NEXT SAMPLE
  assign next_slots = apply ? pending_slots : active_slots;
  assign next_fields = next_slots[14*next_slot +: 14];
  assign next_length = (next_fields[13:6] == 8'd0) ? 8'd1 : next_fields[13:6];
  assign next_blank = (next_fields[5:2] > 4'd8) ? 4'd8 : next_fields[5:2];

  // The minimum blank drains the surplus of a sample clock 500 ppm fast
  always_comb begin
    if (next_length > 8'd250) begin
      next_blank_min = 4'd8;
    end else if (next_length > 8'd125) begin
      next_blank_min = 4'd6;
    end else begin
      next_blank_min = 4'd4;
    end
  end

  assign next_blank_used = (next_blank > next_blank_min) ? next_blank : next_blank_min;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      active_slots <= '0;
      active_last_slot <= 3'd0;
      active_latency <= 4'd0;
    end else if (apply) begin
      active_slots <= pending_slots;
      active_last_slot <= pending_last_slot;
      active_latency <= pending_latency;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      running <= 1'b0;
      slot <= 3'd0;
      block <= 8'd0;
      sample <= 4'd0;
      ant_sel <= 2'd0;
      tag_now <= 5'd0;
    end else begin
      running <= next_running;
      slot <= next_slot;
      block <= next_block;
      sample <= next_sample;
      if (next_running) begin
        ant_sel <= next_fields[1:0];
        tag_now <= {1'b1, next_fields[1:0], (next_block == 8'd0) && ({1'b0, next_sample} < {1'b0, next_blank_used}), next_sample == 4'd0};
      end else begin
        ant_sel <= 2'd0;
        tag_now <= 5'd0;
      end
    end
  end

  // TAG LATENCY
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int stage = 1; stage <= 16; stage++) begin
        tag_line[stage] <= 5'd0;
      end
    end else begin
      tag_line[1] <= tag_now;
      for (int stage = 2; stage <= 16; stage++) begin
        tag_line[stage] <= tag_line[stage - 1];
      end
    end
  end

  assign tag_out = tag_line[active_latency + 5'd1];
  assign tag_valid = tag_out[4];
  assign tag_antenna = tag_out[3:2];
  assign tag_blank = tag_out[1];
  assign tag_block_start = tag_out[0];

endmodule
