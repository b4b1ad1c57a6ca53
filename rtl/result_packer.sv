// Reads the completed accumulator bank of each slice and writes the frame into the result FIFO.
module result_packer (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // SLICE STATUS
  input  logic [3:0]  epoch_done,
  input  logic [3:0]  epoch_done_bank,

  // EPOCH RECORDS
  input  logic        epoch_started,
  input  logic        epoch_started_bank,
  input  logic [4:0]  bank_epoch [0:1],
  input  logic        bank_mode [0:1],
  input  logic [1:0]  bank_ref_antenna [0:1],

  // ACCUMULATOR READS
  output logic [3:0]  acc_valid,
  output logic [8:0]  acc_addr [0:3],
  input  logic [3:0]  acc_rvalid,
  input  logic [31:0] acc_rdata [0:3],

  // PHASE ESTIMATOR
  output logic        entry_valid,
  output logic [31:0] entry,
  output logic [1:0]  entry_antenna,
  output logic        entry_last,
  output logic [1:0]  entry_ref_antenna,
  output logic [3:0]  entry_written,
  input  logic        offsets_valid,
  input  logic [15:0] offset1,
  input  logic [15:0] offset2,
  input  logic [15:0] offset3,
  output logic        offsets_taken,

  // RESULT FIFO
  input  logic        fifo_ready,         // link to the fabric side up
  input  logic [9:0]  free_words,
  input  logic [2:0]  free_frames,
  output logic        write,
  output logic [63:0] write_data,
  output logic        write_last,

  // EVENTS
  output logic        overrun_event,
  output logic        saturation_event
);

  typedef enum logic [2:0] {
    IDLE,
    FLAGS,
    CHECK,
    READ,
    STATUS,
    CLOSE
  } state_t;

  state_t      state;

  // EPOCH BEING PACKED
  logic        bank;
  logic [4:0]  epoch;
  logic        mode;
  logic [1:0]  ref_antenna;
  logic [3:0]  done_seen;
  logic        done_bank;
  logic        lost;
  logic        frame_open;

  // FLAGS OF ALL CHANNELS
  logic [31:0] active;
  logic [31:0] saturated;
  logic [3:0]  written [0:31];
  logic [31:0] pending;
  logic [3:0]  flag_issued [0:3];
  logic [3:0]  flag_received [0:3];

  // CURRENT CHANNEL
  logic [4:0]  channel;
  logic        channel_last;
  logic [4:0]  issued;
  logic [4:0]  received;
  logic [3:0]  words;
  logic [31:0] prompt [0:3];
  logic [31:0] held;

  // OUTSTANDING READS
  logic [2:0]  outstanding [0:3];
  logic [3:0]  issue;
  logic [3:0]  slice_free;

  // REGISTERED RESPONSES
  logic        response_valid;
  logic [31:0] response_data;

  logic        start;
  logic        deadline;
  logic        abandon;
  logic [4:0]  next_channel;
  logic [31:0] pending_after;
  logic        room;
  logic [1:0]  slice;
  logic [4:0]  read_entry;
  logic [1:0]  read_antenna;
  logic [2:0]  read_tap;
  logic [4:0]  decode_index;
  logic [4:0]  decode_entry;
  logic [1:0]  decode_antenna;
  logic [3:0]  decode_written;
  logic        response_odd;          // decoded a cycle ahead, for timing
  logic [1:0]  response_antenna;
  logic [2:0]  response_tap;
  logic        response_present;
  logic [31:0] response_value;
  logic        flags_complete;
  logic [1:0]  settle;                // FIFO free space catches up with the last write

  // ENTRY ORDER
  // Prompt taps are read first, so that the CORDIC finishes while the other
  // 24 entries are read. Entry e is antenna e / 7, tap e mod 7.
  function automatic logic [4:0] other_entry(input logic [4:0] index);
    if (index < 5'd3) begin
      return index;
    end else if (index < 5'd9) begin
      return index + 5'd1;
    end else if (index < 5'd15) begin
      return index + 5'd2;
    end else if (index < 5'd21) begin
      return index + 5'd3;
    end else begin
      return index + 5'd4;
    end
  endfunction

  function automatic logic [1:0] antenna_of(input logic [4:0] entry_index);
    if (entry_index >= 5'd21) begin
      return 2'd3;
    end else if (entry_index >= 5'd14) begin
      return 2'd2;
    end else if (entry_index >= 5'd7) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  assign slice = channel[4:3];
  assign read_entry = other_entry(issued - 5'd4);
  assign read_antenna = (issued < 5'd4) ? issued[1:0] : antenna_of(read_entry);
  assign read_tap = (issued < 5'd4) ? 3'd3 : 3'(read_entry - 5'd7 * {3'd0, read_antenna});
  assign decode_index = (state == READ) ? received + 5'd1 : 5'd0;
  assign decode_entry = other_entry(decode_index - 5'd4);
  assign decode_antenna = (decode_index < 5'd4) ? decode_index[1:0] : antenna_of(decode_entry);
  assign decode_written = (state == READ) ? written[channel] : written[next_channel];
  assign response_value = response_present ? response_data : 32'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_odd <= 1'b0;
      response_antenna <= 2'd0;
      response_tap <= 3'd0;
      response_present <= 1'b0;
    end else if (state == CHECK || (state == READ && response_valid)) begin
      response_odd <= decode_entry[0];
      response_antenna <= decode_antenna;
      response_tap <= 3'(decode_entry - 5'd7 * {3'd0, decode_antenna});
      response_present <= decode_written[decode_antenna];
    end
  end

  // NEXT ACTIVE CHANNEL
  always_comb begin
    next_channel = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (pending[index]) begin
        next_channel = 5'(index);
      end
    end
  end

  assign pending_after = pending & ~(32'd1 << next_channel);
  assign room = (free_words >= 10'd16) && (frame_open || free_frames != 3'd0);

  // EPOCH START, DEADLINE AND ABANDON
  // The packer must leave a bank before the next epoch of that bank opens.
  assign start = (state == IDLE) && (done_seen == 4'hF) && (outstanding[0] == 3'd0) && (outstanding[1] == 3'd0) && (outstanding[2] == 3'd0) && (outstanding[3] == 3'd0);
  assign deadline = (state != IDLE) && epoch_started && (epoch_started_bank == bank);
  assign abandon = (state != IDLE) && !fifo_ready;

  // Every slice dumps the same rounds and reports the same bank
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_seen <= 4'd0;
      done_bank <= 1'b0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (epoch_done[index]) begin
          done_seen[index] <= 1'b1;
          done_bank <= epoch_done_bank[index];
        end else if (start) begin
          done_seen[index] <= 1'b0;
        end
      end
    end
  end

  // READ ISSUE
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      slice_free[index] = (outstanding[index] < 3'd4);
    end
    issue = 4'd0;
    if (state == FLAGS) begin
      for (int index = 0; index < 4; index++) begin
        issue[index] = slice_free[index] && (flag_issued[index] != 4'd8);
      end
    end else if (state == READ && !deadline && !abandon) begin
      issue[slice] = slice_free[slice] && (issued != 5'd28);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_valid <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        acc_addr[index] <= 9'd0;
        outstanding[index] <= 3'd0;
      end
    end else begin
      acc_valid <= issue;
      for (int index = 0; index < 4; index++) begin
        if (state == FLAGS) begin
          acc_addr[index] <= {bank, flag_issued[index][2:0], 2'd0, 3'd7};
        end else begin
          acc_addr[index] <= {bank, channel[2:0], read_antenna, read_tap};
        end
        outstanding[index] <= outstanding[index] + {2'd0, issue[index]} - {2'd0, acc_rvalid[index]};
      end
    end
  end

  // RESPONSES
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= acc_rvalid[slice] && (state == READ);
    end
  end

  always_ff @(posedge clk_core) begin
    response_data <= acc_rdata[slice];
  end

  // FLAGS
  assign flags_complete = (flag_received[0] == 4'd8) && (flag_received[1] == 4'd8) && (flag_received[2] == 4'd8) && (flag_received[3] == 4'd8);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 32'd0;
      saturated <= 32'd0;
      for (int index = 0; index < 32; index++) begin
        written[index] <= 4'd0;
      end
      for (int index = 0; index < 4; index++) begin
        flag_issued[index] <= 4'd0;
        flag_received[index] <= 4'd0;
      end
    end else if (start) begin
      for (int index = 0; index < 4; index++) begin
        flag_issued[index] <= 4'd0;
        flag_received[index] <= 4'd0;
      end
    end else if (state == FLAGS) begin
      for (int index = 0; index < 4; index++) begin
        if (issue[index]) begin
          flag_issued[index] <= flag_issued[index] + 4'd1;
        end
        if (acc_rvalid[index] && flag_received[index] != 4'd8) begin
          flag_received[index] <= flag_received[index] + 4'd1;
          active[{index[1:0], flag_received[index][2:0]}] <= acc_rdata[index][0] && !(mode && flag_received[index][2]);
          saturated[{index[1:0], flag_received[index][2:0]}] <= acc_rdata[index][1];
          written[{index[1:0], flag_received[index][2:0]}] <= acc_rdata[index][7:4];
        end
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      bank <= 1'b0;
      epoch <= 5'd0;
      mode <= 1'b0;
      ref_antenna <= 2'd0;
      lost <= 1'b0;
      frame_open <= 1'b0;
      pending <= 32'd0;
      channel <= 5'd0;
      channel_last <= 1'b0;
      settle <= 2'd0;
      issued <= 5'd0;
      received <= 5'd0;
      words <= 4'd0;
      held <= 32'd0;
      for (int index = 0; index < 4; index++) begin
        prompt[index] <= 32'd0;
      end
      write <= 1'b0;
      write_data <= 64'd0;
      write_last <= 1'b0;
      entry_valid <= 1'b0;
      entry <= 32'd0;
      entry_antenna <= 2'd0;
      entry_last <= 1'b0;
      entry_ref_antenna <= 2'd0;
      entry_written <= 4'd0;
      offsets_taken <= 1'b0;
      overrun_event <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      write <= 1'b0;
      write_last <= 1'b0;
      entry_valid <= 1'b0;
      offsets_taken <= 1'b0;
      overrun_event <= 1'b0;
      saturation_event <= 1'b0;

      if (abandon) begin
        // The fabric side was reset: the FIFO is emptied and this epoch is dropped
        state <= IDLE;
        frame_open <= 1'b0;
      end else if (deadline) begin
        state <= CLOSE;
        overrun_event <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              offsets_taken <= 1'b1;
              bank <= done_bank;
              epoch <= bank_epoch[done_bank];
              mode <= bank_mode[done_bank];
              ref_antenna <= bank_ref_antenna[done_bank];
              frame_open <= 1'b0;
              state <= fifo_ready ? FLAGS : IDLE;
            end
          end

          FLAGS: begin
            if (flags_complete) begin
              pending <= active;
              settle <= 2'd2;
              state <= (active != 32'd0) ? CHECK : IDLE;
            end
          end

          CHECK: begin
            if (settle != 2'd0) begin
              settle <= settle - 2'd1;
            end else if (room) begin
              channel <= next_channel;
              channel_last <= (pending_after == 32'd0);
              pending <= pending_after;
              issued <= 5'd0;
              received <= 5'd0;
              words <= 4'd0;
              state <= READ;
            end else begin
              // No room: an open frame is cut, otherwise the epoch is skipped
              overrun_event <= 1'b1;
              if (frame_open) begin
                channel <= next_channel;
                state <= CLOSE;
              end else begin
                lost <= 1'b1;
                state <= IDLE;
              end
            end
          end

          READ: begin
            if (issue[slice]) begin
              issued <= issued + 5'd1;
            end
            if (response_valid) begin
              received <= received + 5'd1;
              if (received < 5'd4) begin
                prompt[received[1:0]] <= response_value;
                entry_valid <= 1'b1;
                entry <= response_value;
                entry_antenna <= received[1:0];
                entry_last <= (received == 5'd3);
                entry_ref_antenna <= ref_antenna;
                entry_written <= written[channel];
              end else if (!response_odd && response_tap != 3'd2) begin
                held <= response_value;
              end else begin
                write <= 1'b1;
                frame_open <= 1'b1;
                words <= words + 4'd1;
                if (!response_odd) begin
                  write_data <= {response_value, prompt[response_antenna]};
                end else if (response_tap == 3'd4) begin
                  write_data <= {prompt[response_antenna], response_value};
                end else begin
                  write_data <= {held, response_value};
                end
              end
              if (received == 5'd27) begin
                state <= STATUS;
              end
            end
          end

          STATUS: begin
            if (offsets_valid) begin
              write <= 1'b1;
              write_last <= channel_last;
              write_data <= {offset1, offset2, offset3, channel, epoch, mode, saturated[channel], ~&written[channel], lost, 1'b0, 1'b0};
              offsets_taken <= 1'b1;
              lost <= 1'b0;
              frame_open <= !channel_last;
              saturation_event <= saturated[channel];
              settle <= 2'd2;
              state <= channel_last ? IDLE : CHECK;
            end
          end

          CLOSE: begin
            // Overrun word, also used at the deadline with the frame still open
            if (frame_open) begin
              write <= 1'b1;
              write_last <= 1'b1;
              write_data <= {48'd0, channel, epoch, mode, 1'b0, 1'b0, lost, 1'b0, 1'b1};
              lost <= 1'b0;
            end else begin
              lost <= 1'b1;
            end
            frame_open <= 1'b0;
            state <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
