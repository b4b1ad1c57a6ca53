// Reads the completed accumulator banks of the four slices in parallel and stores the frame into the result FIFO.
module result_packer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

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
  output logic        estimator_clear,
  output logic        entry_valid,
  output logic [31:0] entry,
  output logic [1:0]  entry_antenna,
  output logic        entry_last,
  input  logic        entry_ready,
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
  input  logic [9:0]  write_pointer,      // committed words
  input  logic [9:0]  read_pointer,       // words taken, as seen on clk_core
  output logic        store_high,         // bits 63:32 of a word
  output logic [8:0]  store_high_addr,
  output logic [31:0] store_high_data,
  output logic        store_low,          // bits 31:0 of a word
  output logic [8:0]  store_low_addr,
  output logic [31:0] store_low_data,
  output logic        commit,
  output logic        commit_last,

  // EVENTS
  output logic        overrun_event,
  output logic        saturation_event
);

  typedef enum logic [2:0] {
    IDLE,
    FLAGS,
    PLAN,
    CHECK,
    WAIT,
    COMMIT,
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
  logic        cut;                   // the deadline came while a channel was committed

  // FLAGS OF ALL CHANNELS
  logic [31:0] active;
  logic [31:0] saturated;
  logic [3:0]  written [0:31];
  logic [3:0]  flag_issued [0:3];
  logic [3:0]  flag_received [0:3];

  // COMMIT IN CHANNEL ORDER
  logic [31:0] pending;
  logic [4:0]  channel;
  logic        channel_last;
  logic [3:0]  word;
  logic [8:0]  commit_addr;
  logic [1:0]  settle;                // FIFO free space catches up with the last commit
  logic        room_ahead;            // room for this channel and the next one's check

  // SLICE READERS
  logic [2:0]  outstanding [0:3];
  logic [3:0]  prompt_tags [0:3];     // reads in flight that fetch a prompt, oldest in bit 0
  logic [7:0]  issue_pending [0:3];
  logic [4:0]  issue_entry [0:3];
  logic [9:0]  issue_base [0:3];      // position of the channel's first word
  logic [7:0]  consume_pending [0:3];
  logic [4:0]  consume_entry [0:3];
  logic [9:0]  consume_base [0:3];    // position of the channel's first word
  logic [31:0] buffer [0:3][0:3];
  logic [1:0]  buffer_head [0:3];
  logic [1:0]  buffer_tail [0:3];
  logic [2:0]  buffer_level [0:3];
  logic [3:0]  stored_ahead [0:3];    // channels stored and not yet committed

  // PROMPTS FOR THE PHASE ESTIMATOR
  // The prompt taps are read a second time, channel by channel in frame
  // order, so that the estimator never holds up the slices.
  logic [31:0] fetch_pending;
  logic [1:0]  fetch_antenna;
  logic [9:0]  fetch_base;
  logic [1:0]  fetch_slice;
  logic [2:0]  fetch_flight;
  logic [31:0] prompt [0:3];
  logic [1:0]  prompt_head;
  logic [2:0]  prompt_level;
  logic [1:0]  feed_antenna;

  // STATUS WORDS IN FRAME ORDER
  logic [31:0] status_pending;
  logic [8:0]  status_addr;
  logic        status_first;
  logic [5:0]  status_ahead;          // status words stored and not yet committed

  logic        start;
  logic        deadline;
  logic        abandon;
  logic        running;
  logic        flags_complete;
  logic        room;
  logic        channel_stored;
  logic        commit_start;
  logic [4:0]  next_channel;
  logic [31:0] pending_after;
  logic [4:0]  rank [0:3];
  logic [4:0]  fetch_channel;
  logic [9:0]  fetch_room;
  logic        fetch_ready;
  logic        fetch_urgent;
  logic [3:0]  fetch_want;
  logic [3:0]  fetch_issue;
  logic        prompt_arrives;
  logic [31:0] prompt_data;
  logic        feed;
  logic [4:0]  status_channel;
  logic        status_store;
  logic [3:0]  issue;
  logic [3:0]  stream_issue;
  logic [3:0]  credit;
  logic [2:0]  issue_channel [0:3];
  logic [2:0]  consume_channel [0:3];
  logic [31:0] head_data [0:3];
  logic [9:0]  issue_room [0:3];
  logic [3:0]  head_ready;
  logic [3:0]  head_high;
  logic        high_found;
  logic [1:0]  high_slice;
  logic        low_found;
  logic [1:0]  low_slice;
  logic [3:0]  pop;
  logic [3:0]  stream_answer;
  logic        stepping;
  logic [1:0]  prompt_tail;

  // GATED CLOCKS
  logic [3:0]  buffer_clk [0:3];
  logic [3:0]  prompt_clk;
  logic [3:0]  flag_clk;
  logic [3:0]  issue_clk;
  logic [3:0]  consume_clk;
  logic        fetch_clk;
  logic        entry_clk;
  logic        status_clk;
  logic        store_clk;

  // Entry e of a channel is antenna e / 7, tap e mod 7, and goes to word
  // e / 2 of the channel, in the high half when e is even.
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

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    lowest = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (mask[index]) begin
        lowest = 3'(index);
      end
    end
  endfunction

  function automatic logic [4:0] first_channel(input logic [31:0] mask);
    first_channel = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (mask[index]) begin
        first_channel = 5'(index);
      end
    end
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] mask);
    ones = 4'd0;
    for (int index = 0; index < 8; index++) begin
      ones = ones + {3'd0, mask[index]};
    end
  endfunction

  // EPOCH START, DEADLINE AND ABANDON
  // The packer must leave a bank before the next epoch of that bank opens.
  // At the deadline it stops reading the bank at once. A channel whose words
  // are being committed is already stored whole, so its commit goes on, and
  // the frame is closed after it.
  assign start = (state == IDLE) && (done_seen == 4'hF) && (outstanding[0] == 3'd0) && (outstanding[1] == 3'd0) && (outstanding[2] == 3'd0) && (outstanding[3] == 3'd0);
  assign deadline = (state != IDLE) && epoch_started && (epoch_started_bank == bank);
  assign abandon = (state != IDLE) && !fifo_ready;
  assign running = ((state == CHECK) || (state == WAIT) || (state == COMMIT)) && !deadline && !abandon && !cut;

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

  // CHANNEL ORDER
  assign next_channel = first_channel(pending);
  assign pending_after = pending & (pending - 32'd1);
  assign fetch_channel = first_channel(fetch_pending);
  assign status_channel = first_channel(status_pending);

  assign room = (free_words >= 10'd16) && (frame_open || free_frames != 3'd0);
  assign channel_stored = (stored_ahead[channel[4:3]] != 4'd0) && (status_ahead != 6'd0);
  assign commit_start = running && (state == WAIT) && channel_stored;

  // FRAME LAYOUT
  // Slice s starts at the rank of its first active channel in the frame.
  always_comb begin
    logic [4:0] total;
    total = 5'd0;
    for (int slice = 0; slice < 4; slice++) begin
      rank[slice] = total;
      total = total + {1'b0, ones(active[8 * slice +: 8])};
    end
  end

  // PROMPT FETCH
  // A channel is started only once its last word lies in free FIFO space,
  // where its status word will go. Prompt reads to a second slice wait
  // until the first has answered, so that prompts arrive in order. They
  // take free read cycles of the slice, and once fewer than two prompts
  // are on hand the slice holds back its own reads for them.
  assign fetch_room = fetch_base + 10'd14 - read_pointer;
  assign fetch_ready = running && (fetch_pending != 32'd0) && (({1'b0, fetch_flight} + {1'b0, prompt_level}) < 4'd4) &&
                       ((fetch_flight == 3'd0) || (fetch_slice == fetch_channel[4:3])) && ((fetch_antenna != 2'd0) || !fetch_room[9]);

  assign fetch_urgent = (({1'b0, fetch_flight} + {1'b0, prompt_level}) < 4'd2);

  always_comb begin
    fetch_want = 4'd0;
    fetch_want[fetch_channel[4:3]] = fetch_ready;
  end

  always_comb begin
    prompt_arrives = 1'b0;
    prompt_data = acc_rdata[0];
    for (int slice = 0; slice < 4; slice++) begin
      stream_answer[slice] = acc_rvalid[slice] && !prompt_tags[slice][0];
      if (acc_rvalid[slice] && prompt_tags[slice][0]) begin
        prompt_arrives = 1'b1;
        prompt_data = acc_rdata[slice];
      end
    end
  end

  assign feed = running && (prompt_level != 3'd0) && entry_ready;

  // SLICE HEADS
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      issue_channel[slice] = lowest(issue_pending[slice]);
      consume_channel[slice] = lowest(consume_pending[slice]);
      head_data[slice] = written[{2'(slice), consume_channel[slice]}][antenna_of(consume_entry[slice])] ? buffer[slice][buffer_head[slice]] : 32'd0;
      head_high[slice] = !consume_entry[slice][0];
      head_ready[slice] = running && (buffer_level[slice] != 3'd0);
    end
  end

  // RESULT SRAM PORTS
  // A status word takes both halves. Slices share the rest, lowest first.
  assign status_store = running && offsets_valid;
  assign offsets_taken = status_store;

  always_comb begin
    high_found = 1'b0;
    high_slice = 2'd0;
    low_found = 1'b0;
    low_slice = 2'd0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (head_ready[slice] && head_high[slice] && !status_store) begin
        high_found = 1'b1;
        high_slice = 2'(slice);
      end
      if (head_ready[slice] && !head_high[slice] && !status_store) begin
        low_found = 1'b1;
        low_slice = 2'(slice);
      end
    end
    pop = 4'd0;
    if (high_found) begin
      pop[high_slice] = 1'b1;
    end
    if (low_found) begin
      pop[low_slice] = 1'b1;
    end
  end

  // READ ISSUE
  // Reads in flight and buffered entries together never exceed the four
  // buffer places, because answers cannot be held back. An entry stored in
  // this cycle frees its place at once. A channel is read only once its
  // last word lies in free FIFO space, so that a buffered entry can always
  // be stored and the prompt reads always find a place.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit[slice] = ({1'b0, outstanding[slice]} + {1'b0, buffer_level[slice]} - {3'd0, pop[slice]}) < 4'd4;
      issue_room[slice] = issue_base[slice] + 10'd14 - read_pointer;
      stream_issue[slice] = running && credit[slice] && !(fetch_want[slice] && fetch_urgent) && (issue_pending[slice] != 8'd0) &&
                            ((issue_entry[slice] != 5'd0) || !issue_room[slice][9]);
    end
  end

  assign fetch_issue = fetch_want & credit & ~stream_issue;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      if (state == FLAGS) begin
        issue[slice] = (outstanding[slice] < 3'd4) && (flag_issued[slice] != 4'd8);
      end else begin
        issue[slice] = stream_issue[slice] || fetch_issue[slice];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_valid <= 4'd0;
      for (int slice = 0; slice < 4; slice++) begin
        acc_addr[slice] <= 9'd0;
        outstanding[slice] <= 3'd0;
        prompt_tags[slice] <= 4'd0;
      end
    end else begin
      acc_valid <= issue;
      for (int slice = 0; slice < 4; slice++) begin
        if (state == FLAGS) begin
          acc_addr[slice] <= {bank, flag_issued[slice][2:0], 2'd0, 3'd7};
        end else if (fetch_issue[slice]) begin
          acc_addr[slice] <= {bank, fetch_channel[2:0], fetch_antenna, 3'd3};
        end else begin
          acc_addr[slice] <= {bank, issue_channel[slice], antenna_of(issue_entry[slice]), 3'(issue_entry[slice] - 5'd7 * {3'd0, antenna_of(issue_entry[slice])})};
        end
        outstanding[slice] <= outstanding[slice] + {2'd0, issue[slice]} - {2'd0, acc_rvalid[slice]};
        prompt_tags[slice] <= (acc_rvalid[slice] ? (prompt_tags[slice] >> 1) : prompt_tags[slice]) |
                              ({3'd0, fetch_issue[slice]} << (outstanding[slice] - {2'd0, acc_rvalid[slice]}));
      end
    end
  end

  // FLAGS
  assign flags_complete = (flag_received[0] == 4'd8) && (flag_received[1] == 4'd8) && (flag_received[2] == 4'd8) && (flag_received[3] == 4'd8);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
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
        end
      end
    end
  end

  // Each slice's flags, on a clock that runs only while its answers arrive.
  // Where a gate's enable is the load condition itself, the flops behind it
  // load on every edge of their clock.
  for (genvar slice = 0; slice < 4; slice++) begin : g_flags
    logic       flag_load;
    logic [7:0] slice_active;
    logic [7:0] slice_saturated;
    logic [3:0] slice_written [0:7];

    assign flag_load = (state == FLAGS) && acc_rvalid[slice] && (flag_received[slice] != 4'd8);

    // Gates of flops with a reset are also open in reset, because a
    // two-state simulator that starts with the reset low sees no falling
    // edge and resets such flops only on a clock edge.
    clock_gate u_flag_gate (
      .clk         (clk_core),
      .enable      (flag_load || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (flag_clk[slice])
    );

    always_ff @(posedge flag_clk[slice] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slice_active <= 8'd0;
        slice_saturated <= 8'd0;
        for (int index = 0; index < 8; index++) begin
          slice_written[index] <= 4'd0;
        end
      end else begin
        slice_active[flag_received[slice][2:0]] <= acc_rdata[slice][0] && !(mode && flag_received[slice][2]);
        slice_saturated[flag_received[slice][2:0]] <= acc_rdata[slice][1];
        slice_written[flag_received[slice][2:0]] <= acc_rdata[slice][7:4];
      end
    end

    assign active[8 * slice +: 8] = slice_active;
    assign saturated[8 * slice +: 8] = slice_saturated;
    for (genvar index = 0; index < 8; index++) begin : g_written
      assign written[8 * slice + index] = slice_written[index];
    end
  end

  // SLICE CURSORS
  // Issue and consume walk the same channels. The consume side stores each
  // entry at its final position in the frame.
  assign stepping = (state == CHECK) || (state == WAIT) || (state == COMMIT);

  for (genvar slice = 0; slice < 4; slice++) begin : g_cursors
    logic [7:0] slice_issue_pending;
    logic [4:0] slice_issue_entry;
    logic [9:0] slice_issue_base;
    logic [7:0] slice_consume_pending;
    logic [4:0] slice_consume_entry;
    logic [9:0] slice_consume_base;

    // A read is issued and an entry consumed only while running, with a
    // channel left to read or an entry buffered.
    clock_gate u_issue_gate (
      .clk         (clk_core),
      .enable      ((state == PLAN) || (stepping && (issue_pending[slice] != 8'd0)) || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (issue_clk[slice])
    );

    clock_gate u_consume_gate (
      .clk         (clk_core),
      .enable      ((state == PLAN) || (stepping && (buffer_level[slice] != 3'd0)) || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (consume_clk[slice])
    );

    always_ff @(posedge issue_clk[slice] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slice_issue_pending <= 8'd0;
        slice_issue_entry <= 5'd0;
        slice_issue_base <= 10'd0;
      end else if (state == PLAN) begin
        slice_issue_pending <= active[8 * slice +: 8];
        slice_issue_entry <= 5'd0;
        slice_issue_base <= write_pointer + {1'b0, rank[slice], 4'd0} - {5'd0, rank[slice]};
      end else if (stream_issue[slice]) begin
        if (slice_issue_entry == 5'd27) begin
          slice_issue_entry <= 5'd0;
          slice_issue_pending <= slice_issue_pending & (slice_issue_pending - 8'd1);
          slice_issue_base <= slice_issue_base + 10'd15;
        end else begin
          slice_issue_entry <= slice_issue_entry + 5'd1;
        end
      end
    end

    always_ff @(posedge consume_clk[slice] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slice_consume_pending <= 8'd0;
        slice_consume_entry <= 5'd0;
        slice_consume_base <= 10'd0;
      end else if (state == PLAN) begin
        slice_consume_pending <= active[8 * slice +: 8];
        slice_consume_entry <= 5'd0;
        slice_consume_base <= write_pointer + {1'b0, rank[slice], 4'd0} - {5'd0, rank[slice]};
      end else if (pop[slice]) begin
        if (slice_consume_entry == 5'd27) begin
          slice_consume_entry <= 5'd0;
          slice_consume_pending <= slice_consume_pending & (slice_consume_pending - 8'd1);
          slice_consume_base <= slice_consume_base + 10'd15;
        end else begin
          slice_consume_entry <= slice_consume_entry + 5'd1;
        end
      end
    end

    assign issue_pending[slice] = slice_issue_pending;
    assign issue_entry[slice] = slice_issue_entry;
    assign issue_base[slice] = slice_issue_base;
    assign consume_pending[slice] = slice_consume_pending;
    assign consume_entry[slice] = slice_consume_entry;
    assign consume_base[slice] = slice_consume_base;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        buffer_head[slice] <= 2'd0;
        buffer_tail[slice] <= 2'd0;
        buffer_level[slice] <= 3'd0;
        stored_ahead[slice] <= 4'd0;
      end
    end else if (state == PLAN) begin
      for (int slice = 0; slice < 4; slice++) begin
        stored_ahead[slice] <= 4'd0;
      end
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (pop[slice]) begin
          buffer_head[slice] <= buffer_head[slice] + 2'd1;
        end

        if (!running) begin
          buffer_head[slice] <= 2'd0;
          buffer_tail[slice] <= 2'd0;
          buffer_level[slice] <= 3'd0;
        end else begin
          if (stream_answer[slice]) begin
            buffer_tail[slice] <= buffer_tail[slice] + 2'd1;
          end
          buffer_level[slice] <= buffer_level[slice] + {2'd0, stream_answer[slice]} - {2'd0, pop[slice]};
        end

        stored_ahead[slice] <= stored_ahead[slice] + {3'd0, pop[slice] && (consume_entry[slice] == 5'd27)} - {3'd0, commit_start && (channel[4:3] == 2'(slice))};
      end
    end
  end

  // One clock for each buffer place
  for (genvar slice = 0; slice < 4; slice++) begin : g_buffer
    for (genvar place = 0; place < 4; place++) begin : g_place
      logic        buffer_load;
      logic [31:0] buffer_word;

      assign buffer_load = stream_answer[slice] && (buffer_tail[slice] == 2'(place));

      clock_gate u_buffer_gate (
        .clk         (clk_core),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk[slice][place])
      );

      always_ff @(posedge buffer_clk[slice][place]) begin
        buffer_word <= acc_rdata[slice];
      end

      assign buffer[slice][place] = buffer_word;
    end
  end

  // PROMPTS TO THE PHASE ESTIMATOR
  // Prompts of antennas without a block give phases that no offset uses, so
  // they go to the estimator unmasked.
  assign estimator_clear = !running;
  assign entry_ref_antenna = ref_antenna;
  assign entry_written = written[status_channel];

  // A prompt is fetched only while running with channels left.
  clock_gate u_fetch_gate (
    .clk         (clk_core),
    .enable      ((state == PLAN) || (stepping && (fetch_pending != 32'd0)) || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (feed || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_pending <= 32'd0;
      fetch_antenna <= 2'd0;
      fetch_base <= 10'd0;
      fetch_slice <= 2'd0;
    end else if (state == PLAN) begin
      fetch_pending <= active;
      fetch_antenna <= 2'd0;
      fetch_base <= write_pointer;
    end else if (fetch_issue != 4'd0) begin
      fetch_slice <= fetch_channel[4:3];
      fetch_antenna <= fetch_antenna + 2'd1;
      if (fetch_antenna == 2'd3) begin
        fetch_pending <= fetch_pending & (fetch_pending - 32'd1);
        fetch_base <= fetch_base + 10'd15;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_flight <= 3'd0;
      prompt_head <= 2'd0;
      prompt_level <= 3'd0;
      feed_antenna <= 2'd0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= feed;
      fetch_flight <= fetch_flight + {2'd0, fetch_issue != 4'd0} - {2'd0, prompt_arrives};
      if (state == PLAN) begin
        feed_antenna <= 2'd0;
      end

      if (!running) begin
        prompt_head <= 2'd0;
        prompt_level <= 3'd0;
      end else begin
        if (feed) begin
          prompt_head <= prompt_head + 2'd1;
          feed_antenna <= feed_antenna + 2'd1;
        end
        prompt_level <= prompt_level + {2'd0, prompt_arrives} - {2'd0, feed};
      end
    end
  end

  always_ff @(posedge entry_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry <= 32'd0;
      entry_antenna <= 2'd0;
      entry_last <= 1'b0;
    end else begin
      entry <= prompt[prompt_head];
      entry_antenna <= feed_antenna;
      entry_last <= (feed_antenna == 2'd3);
    end
  end

  assign prompt_tail = prompt_head + prompt_level[1:0];

  for (genvar place = 0; place < 4; place++) begin : g_prompt
    logic        prompt_load;
    logic [31:0] prompt_word;

    assign prompt_load = prompt_arrives && (prompt_tail == 2'(place));

    clock_gate u_prompt_gate (
      .clk         (clk_core),
      .enable      (prompt_load),
      .test_enable (scan_en),
      .gated_clk   (prompt_clk[place])
    );

    always_ff @(posedge prompt_clk[place]) begin
      prompt_word <= prompt_data;
    end

    assign prompt[place] = prompt_word;
  end

  // STATUS CURSOR
  clock_gate u_status_gate (
    .clk         (clk_core),
    .enable      ((state == PLAN) || status_store || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_pending <= 32'd0;
      status_addr <= 9'd0;
      status_first <= 1'b0;
    end else if (state == PLAN) begin
      status_pending <= active;
      status_addr <= write_pointer[8:0] + 9'd14;
      status_first <= 1'b1;
    end else begin
      status_pending <= status_pending & (status_pending - 32'd1);
      status_addr <= status_addr + 9'd15;
      status_first <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_ahead <= 6'd0;
    end else if (state == PLAN) begin
      status_ahead <= 6'd0;
    end else begin
      status_ahead <= status_ahead + {5'd0, status_store} - {5'd0, commit_start};
    end
  end

  // STORE WORDS
  // Words are stored from a status, from a buffered entry or as the overrun
  // word of CLOSE.
  clock_gate u_store_gate (
    .clk         (clk_core),
    .enable      (offsets_valid || (state == CLOSE) || (buffer_level[0] != 3'd0) || (buffer_level[1] != 3'd0) ||
                  (buffer_level[2] != 3'd0) || (buffer_level[3] != 3'd0) || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      store_high_addr <= 9'd0;
      store_high_data <= 32'd0;
      store_low_addr <= 9'd0;
      store_low_data <= 32'd0;
    end else begin
      if (status_store) begin
        store_high_addr <= status_addr;
        store_high_data <= {offset1, offset2};
        store_low_addr <= status_addr;
        store_low_data <= {offset3, status_channel, epoch, mode, saturated[status_channel], ~&written[status_channel], lost && status_first, 1'b0, 1'b0};
      end else begin
        if (high_found) begin
          store_high_addr <= consume_base[high_slice][8:0] + {5'd0, consume_entry[high_slice][4:1]};
          store_high_data <= head_data[high_slice];
        end
        if (low_found) begin
          store_low_addr <= consume_base[low_slice][8:0] + {5'd0, consume_entry[low_slice][4:1]};
          store_low_data <= head_data[low_slice];
        end
      end

      if (!abandon && !deadline && (state == CLOSE) && frame_open) begin
        store_high_addr <= commit_addr;
        store_high_data <= 32'd0;
        store_low_addr <= commit_addr;
        store_low_data <= {16'd0, channel, epoch, mode, 1'b0, 1'b0, lost, 1'b0, 1'b1};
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
      cut <= 1'b0;
      pending <= 32'd0;
      channel <= 5'd0;
      channel_last <= 1'b0;
      word <= 4'd0;
      commit_addr <= 9'd0;
      settle <= 2'd0;
      room_ahead <= 1'b0;
      store_high <= 1'b0;
      store_low <= 1'b0;
      commit <= 1'b0;
      commit_last <= 1'b0;
      overrun_event <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      store_high <= 1'b0;
      store_low <= 1'b0;
      commit <= 1'b0;
      commit_last <= 1'b0;
      overrun_event <= 1'b0;
      saturation_event <= 1'b0;

      // Status words and entries
      if (status_store) begin
        store_high <= 1'b1;
        store_low <= 1'b1;
      end else begin
        if (high_found) begin
          store_high <= 1'b1;
        end
        if (low_found) begin
          store_low <= 1'b1;
        end
      end

      if (abandon) begin
        // The fabric side was reset: the FIFO is emptied and this epoch is dropped
        state <= IDLE;
        frame_open <= 1'b0;
        cut <= 1'b0;
      end else if (deadline && (state != COMMIT)) begin
        // The overrun word names the first channel left out, which CHECK
        // has not taken yet.
        if (state == CHECK) begin
          channel <= next_channel;
        end
        state <= CLOSE;
        overrun_event <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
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
              state <= (active != 32'd0) ? PLAN : IDLE;
            end
          end

          PLAN: begin
            commit_addr <= write_pointer[8:0];
            pending <= active;
            settle <= 2'd2;
            state <= CHECK;
          end

          CHECK: begin
            if (settle != 2'd0) begin
              settle <= settle - 2'd1;
            end else if (room) begin
              channel <= next_channel;
              channel_last <= (pending_after == 32'd0);
              pending <= pending_after;
              state <= WAIT;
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

          WAIT: begin
            if (commit_start) begin
              word <= 4'd0;
              saturation_event <= saturated[channel];
              room_ahead <= (free_words >= 10'd32) && frame_open;
              state <= COMMIT;
            end
          end

          COMMIT: begin
            // One word a cycle, so that the Gray-coded pointer steps by one
            commit <= 1'b1;
            commit_addr <= commit_addr + 9'd1;
            frame_open <= 1'b1;
            word <= word + 4'd1;
            if (deadline) begin
              cut <= 1'b1;
            end
            if (word == 4'd14) begin
              commit_last <= channel_last;
              lost <= 1'b0;
              frame_open <= !channel_last;
              settle <= 2'd2;
              cut <= 1'b0;
              if (channel_last) begin
                state <= IDLE;
              end else if (cut || deadline) begin
                // The deadline came during this channel: the frame is cut
                // after it.
                channel <= next_channel;
                overrun_event <= 1'b1;
                state <= CLOSE;
              end else if (room_ahead) begin
                // The check of the next channel passed while this one began:
                // free space then counted all but the last commit, and held
                // this channel's 15 words and the next one's 16.
                channel <= next_channel;
                channel_last <= (pending_after == 32'd0);
                pending <= pending_after;
                state <= WAIT;
              end else begin
                state <= CHECK;
              end
            end
          end

          CLOSE: begin
            // Overrun word, also used at the deadline with the frame still open
            if (frame_open) begin
              store_high <= 1'b1;
              store_low <= 1'b1;
              commit <= 1'b1;
              commit_last <= 1'b1;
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
