// Dump of finished blocks into the accumulator SRAM, with the bank flags.
module dump_engine
  import cedrela_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // SLOT EVENTS AT THE WRITE STAGE
  input  logic                        event_valid,
  input  logic [2:0]                  event_channel,
  input  logic                        event_dump,         // enabled and not priming
  input  logic                        event_block_end,
  input  logic                        event_last,         // last slot of the round
  input  logic                        event_bank,
  input  logic [1:0]                  event_antenna,
  input  logic                        event_epoch_first,  // block is the first of its epoch
  input  logic                        event_epoch_end,
  input  logic                        event_mode,

  // EPOCH BOUNDARY
  input  logic                        epoch_load,
  input  logic                        epoch_bank,
  input  logic [7:0]                  epoch_enable,

  // PARTIAL SUM READ
  output logic [2:0]                  dump_channel,
  output logic [2:0]                  dump_tap,
  input  logic signed [PSUM_BITS-1:0] dump_sum_i,
  input  logic signed [PSUM_BITS-1:0] dump_sum_q,

  // ACCUMULATOR READ PORT
  output logic                        dump_read,
  output logic [8:0]                  dump_address,
  input  logic [31:0]                 read_data,          // SRAM output register

  // ACCUMULATOR WRITE PORT
  output logic                        write_enable,
  output logic [8:0]                  write_address,
  output logic [31:0]                 write_data,

  // FLAGS
  input  logic                        flag_bank,
  input  logic [2:0]                  flag_channel,
  output logic [7:0]                  flags,

  output logic                        status_epoch_done,
  output logic                        status_epoch_bank
);

  // JOB COLLECTION
  // Each slot of a block's last round records whether its channel dumps.
  logic [7:0] collected;
  logic [7:0] new_mask;
  logic       push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected <= '0;
    end else if (event_valid && event_block_end) begin
      collected[event_channel] <= event_dump;
    end
  end

  always_comb begin
    new_mask = collected;
    new_mask[event_channel] = event_dump;
  end

  assign push = event_valid & event_block_end & event_last;

  // JOB QUEUE
  // A job waits only behind the last F1 block before a switch, so one
  // pending entry is enough.
  logic       job_active;
  logic       job_bank;
  logic [1:0] job_antenna;
  logic       job_mode;
  logic       job_epoch_first;
  logic       job_epoch_end;
  logic [7:0] job_mask;
  logic       pending_valid;
  logic       pending_bank;
  logic [1:0] pending_antenna;
  logic       pending_mode;
  logic       pending_epoch_first;
  logic       pending_epoch_end;
  logic [7:0] pending_mask;
  logic [2:0] slot_channel;
  logic [2:0] slot_tap;
  logic       slot_last;
  logic       finish;
  logic       start_pending;
  logic       start_new;
  logic       queue_new;

  assign slot_last = (slot_tap == 3'(TAPS - 1)) && (slot_channel == (job_mode ? 3'(CHANNELS_F2 - 1) : 3'(CHANNELS - 1)));
  assign finish = job_active & slot_last;
  assign start_pending = finish & pending_valid;
  assign start_new = push & (~job_active | (finish & ~pending_valid));
  assign queue_new = push & ~start_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      pending_valid <= 1'b0;
      slot_channel <= '0;
      slot_tap <= '0;
    end else begin
      job_active <= start_pending | start_new | (job_active & ~finish);
      pending_valid <= (pending_valid & ~start_pending) | queue_new;
      if (start_pending || start_new) begin
        slot_channel <= '0;
        slot_tap <= '0;
      end else if (job_active) begin
        if (slot_tap == 3'(TAPS - 1)) begin
          slot_tap <= '0;
          slot_channel <= slot_channel + 3'd1;
        end else begin
          slot_tap <= slot_tap + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      job_bank <= pending_bank;
      job_antenna <= pending_antenna;
      job_mode <= pending_mode;
      job_epoch_first <= pending_epoch_first;
      job_epoch_end <= pending_epoch_end;
      job_mask <= pending_mask;
    end else if (start_new) begin
      job_bank <= event_bank;
      job_antenna <= event_antenna;
      job_mode <= event_mode;
      job_epoch_first <= event_epoch_first;
      job_epoch_end <= event_epoch_end;
      job_mask <= new_mask;
    end
    if (queue_new) begin
      pending_bank <= event_bank;
      pending_antenna <= event_antenna;
      pending_mode <= event_mode;
      pending_epoch_first <= event_epoch_first;
      pending_epoch_end <= event_epoch_end;
      pending_mask <= new_mask;
    end
  end

  // FLAGS
  logic [3:0] written [2][CHANNELS];
  logic       saturated [2][CHANNELS];
  logic       active [2][CHANNELS];

  // FIRST DUMP OF AN ENTRY
  // The decision is taken at a channel's tap 0 and held for its other taps.
  logic slot_dump;
  logic channel_start;
  logic first_hold;
  logic first_now;

  assign slot_dump = job_mask[slot_channel];
  assign channel_start = (slot_tap == 3'd0);
  assign first_now = channel_start ? (job_epoch_first | ~written[job_bank][slot_channel][job_antenna]) : first_hold;
  assign dump_read = job_active & slot_dump & ~first_now;
  assign dump_address = {job_bank, slot_channel, job_antenna, slot_tap};

  always_ff @(posedge clk) begin
    if (channel_start) begin
      first_hold <= first_now;
    end
  end

  // DUMP PIPELINE
  // Stage 1 is the SRAM read cycle, stage 2 the output register, stage 3
  // the add, stage 4 the SRAM write cycle.
  logic        read_valid;
  logic        output_valid;
  logic        add_valid;
  logic        read_first;
  logic        output_first;
  logic        add_first;
  logic [8:0]  read_address;
  logic [8:0]  output_address;
  logic [8:0]  add_address;
  logic        read_epoch_done;
  logic        output_epoch_done;
  logic        add_epoch_done;
  logic        write_epoch_done;
  logic        write_bank;
  logic signed [PSUM_BITS-1:0] add_sum_i;
  logic signed [PSUM_BITS-1:0] add_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      output_valid <= 1'b0;
      add_valid <= 1'b0;
      read_epoch_done <= 1'b0;
      output_epoch_done <= 1'b0;
      add_epoch_done <= 1'b0;
      write_epoch_done <= 1'b0;
      write_enable <= 1'b0;
      status_epoch_done <= 1'b0;
      status_epoch_bank <= 1'b0;
    end else begin
      read_valid <= job_active & slot_dump;
      output_valid <= read_valid;
      add_valid <= output_valid;
      read_epoch_done <= finish & job_epoch_end;
      output_epoch_done <= read_epoch_done;
      add_epoch_done <= output_epoch_done;
      write_epoch_done <= add_epoch_done;
      write_enable <= add_valid;
      status_epoch_done <= write_epoch_done;
      if (write_epoch_done) begin
        status_epoch_bank <= write_bank;
      end
    end
  end

  // A stage loads for a dump, and also for the last slot of a job that ends
  // an epoch, because the epoch's status takes its bank from that address.
  logic read_load;
  logic output_load;
  logic add_load;

  assign read_load = job_active & (slot_dump | (slot_last & job_epoch_end));
  assign output_load = read_valid | read_epoch_done;
  assign add_load = output_valid | output_epoch_done;

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_first <= first_now;
      read_address <= dump_address;
    end
    if (output_load) begin
      output_first <= read_first;
      output_address <= read_address;
    end
    if (add_load) begin
      add_first <= output_first;
      add_address <= output_address;
    end
    if (output_valid) begin
      add_sum_i <= dump_sum_i;
      add_sum_q <= dump_sum_q;
    end
    if (add_epoch_done) begin
      write_bank <= add_address[8];
    end
  end

  assign dump_channel = output_address[7:5];
  assign dump_tap = output_address[2:0];

  // ADD AND SATURATE
  logic signed [ACC_BITS:0]   total_i;
  logic signed [ACC_BITS:0]   total_q;
  logic signed [ACC_BITS:0]   base_i;
  logic signed [ACC_BITS:0]   base_q;
  logic signed [ACC_BITS-1:0] result_i;
  logic signed [ACC_BITS-1:0] result_q;
  logic                       overflow_i;
  logic                       overflow_q;

  assign base_i = add_first ? '0 : (ACC_BITS + 1)'($signed(read_data[31:16]));
  assign base_q = add_first ? '0 : (ACC_BITS + 1)'($signed(read_data[15:0]));
  assign total_i = base_i + (ACC_BITS + 1)'(add_sum_i);
  assign total_q = base_q + (ACC_BITS + 1)'(add_sum_q);
  assign overflow_i = total_i[ACC_BITS] ^ total_i[ACC_BITS-1];
  assign overflow_q = total_q[ACC_BITS] ^ total_q[ACC_BITS-1];
  assign result_i = overflow_i ? {total_i[ACC_BITS], {(ACC_BITS - 1){~total_i[ACC_BITS]}}} : total_i[ACC_BITS-1:0];
  assign result_q = overflow_q ? {total_q[ACC_BITS], {(ACC_BITS - 1){~total_q[ACC_BITS]}}} : total_q[ACC_BITS-1:0];

  always_ff @(posedge clk) begin
    if (add_valid) begin
      write_address <= add_address;
      write_data <= {result_i, result_q};
    end
  end

  // FLAG UPDATES
  // An epoch's first job clears a channel's flags as it reaches it; in F2
  // it clears channels 4 to 7 along with 0 to 3.
  logic [2:0] upper_channel;
  logic       add_saturated;

  assign upper_channel = {1'b1, slot_channel[1:0]};
  assign add_saturated = add_valid & (overflow_i | overflow_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          written[b][c] <= '0;
          saturated[b][c] <= 1'b0;
          active[b][c] <= 1'b0;
        end
      end
    end else begin
      if (epoch_load) begin
        for (int c = 0; c < CHANNELS; c++) begin
          active[epoch_bank][c] <= epoch_enable[c];
        end
      end
      if (job_active && channel_start) begin
        if (job_epoch_first) begin
          written[job_bank][slot_channel] <= slot_dump ? (4'b0001 << job_antenna) : 4'b0000;
          saturated[job_bank][slot_channel] <= 1'b0;
          if (job_mode == MODE_F2) begin
            written[job_bank][upper_channel] <= 4'b0000;
            saturated[job_bank][upper_channel] <= 1'b0;
          end
        end else if (slot_dump) begin
          written[job_bank][slot_channel][job_antenna] <= 1'b1;
        end
      end
      if (add_saturated) begin
        saturated[add_address[8]][add_address[7:5]] <= 1'b1;
      end
    end
  end

  assign flags = {written[flag_bank][flag_channel], 2'b00, saturated[flag_bank][flag_channel], active[flag_bank][flag_channel]};

endmodule
