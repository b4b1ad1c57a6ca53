// Result FIFO from clk_core to the AXI4-Stream on clk_fab, with an end-of-frame address FIFO beside it.
module result_fifo (
  // WRITE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        write_clear,
  input  logic        write_ready,
  input  logic        store_high,         // bits 63:32 of a word
  input  logic [8:0]  store_high_addr,
  input  logic [31:0] store_high_data,
  input  logic        store_low,          // bits 31:0 of a word
  input  logic [8:0]  store_low_addr,
  input  logic [31:0] store_low_data,
  input  logic        commit,             // the next stored word is complete
  input  logic        commit_last,
  output logic [9:0]  free_words,
  output logic [2:0]  free_frames,
  output logic [9:0]  write_pointer,
  output logic [9:0]  read_pointer,
  output logic        ram_high_write,
  output logic [8:0]  ram_high_addr,
  output logic [31:0] ram_high_data,
  output logic        ram_low_write,
  output logic [8:0]  ram_low_addr,
  output logic [31:0] ram_low_data,

  // READ SIDE
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        read_clear,
  input  logic        read_ready,
  input  logic        core_reset,        // core reset seen, close the stream
  output logic        ram_read_enable,
  output logic [8:0]  ram_read_addr,
  input  logic [63:0] ram_read_data,

  // AXI4-STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [9:0]  level,
  output logic        frame_taken        // one cycle
);

  // WRITE POINTERS
  logic [9:0] write_binary;
  logic [9:0] write_delay [1:3];
  logic [9:0] write_gray;
  logic [2:0] frame_write;
  logic [2:0] frame_write_gray;
  logic [9:0] frame_end [0:3];
  logic [9:0] read_gray_at_write;
  logic [9:0] read_binary_at_write;
  logic [2:0] frame_read_gray_at_write;
  logic [2:0] frame_read_at_write;

  // READ POINTERS
  logic [9:0] read_binary;
  logic [9:0] read_gray;
  logic [2:0] frame_read;
  logic [2:0] frame_read_gray;
  logic [9:0] write_gray_at_read;
  logic [9:0] write_binary_at_read;
  logic [2:0] frame_write_gray_at_read;
  logic [2:0] frame_write_at_read;
  logic [9:0] taken;

  // READ PIPELINE
  logic        issue;
  logic        issue_last;
  logic        fetch_valid;
  logic        fetch_last;
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic [64:0] buffer [0:3];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic [2:0]  occupancy;
  logic        take;
  logic        load_output;
  logic        frame_open;
  logic        open_next;
  logic        closing;
  logic        flushing;             // the open frame still owes its reset word

  // WRITE SIDE
  // Words are stored anywhere in free space and counted in only when
  // committed, one a cycle. The data pointer is published three cycles after
  // the end-of-frame pointer, so that the read side always knows a frame end
  // before it can read that word.
  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_binary <= 10'd0;
      write_delay[1] <= 10'd0;
      write_delay[2] <= 10'd0;
      write_delay[3] <= 10'd0;
      write_gray <= 10'd0;
      frame_write <= 3'd0;
      frame_write_gray <= 3'd0;
    end else begin
      if (commit && write_ready) begin
        write_binary <= write_binary + 10'd1;
      end
      write_delay[1] <= write_binary;
      write_delay[2] <= write_delay[1];
      write_delay[3] <= write_delay[2];
      write_gray <= write_delay[3] ^ (write_delay[3] >> 1);
      if (commit && write_ready && commit_last) begin
        frame_write <= frame_write + 3'd1;
        frame_write_gray <= (frame_write + 3'd1) ^ ((frame_write + 3'd1) >> 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (commit && write_ready && commit_last) begin
      frame_end[frame_write[1:0]] <= write_binary;
    end
  end

  assign write_pointer = write_binary;

  // The packer's output registers drive the macro inputs
  assign ram_high_write = store_high && write_ready;
  assign ram_high_addr = store_high_addr;
  assign ram_high_data = store_high_data;
  assign ram_low_write = store_low && write_ready;
  assign ram_low_addr = store_low_addr;
  assign ram_low_data = store_low_data;

  sync_2ff #(.WIDTH(10)) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  sync_2ff #(.WIDTH(3)) u_frame_read_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (frame_read_gray),
    .q     (frame_read_gray_at_write)
  );

  always_comb begin
    for (int bit_index = 0; bit_index <= 9; bit_index++) begin
      read_binary_at_write[bit_index] = ^(read_gray_at_write >> bit_index);
    end
    frame_read_at_write[2] = frame_read_gray_at_write[2];
    frame_read_at_write[1] = frame_read_gray_at_write[2] ^ frame_read_gray_at_write[1];
    frame_read_at_write[0] = frame_read_gray_at_write[2] ^ frame_read_gray_at_write[1] ^ frame_read_gray_at_write[0];
  end

  // Free space as the packer sees it, registered for timing
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_words <= 10'd0;
      free_frames <= 3'd0;
    end else if (!write_ready) begin
      free_words <= 10'd0;
      free_frames <= 3'd0;
    end else begin
      free_words <= 10'd512 - (write_binary - read_binary_at_write) - {9'd0, commit};
      free_frames <= 3'd4 - (frame_write - frame_read_at_write) - {2'd0, commit && commit_last};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= 10'd0;
    end else begin
      read_pointer <= read_binary_at_write;
    end
  end

  // READ SIDE POINTERS
  sync_2ff #(.WIDTH(10)) u_write_pointer_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  sync_2ff #(.WIDTH(3)) u_frame_write_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (frame_write_gray),
    .q     (frame_write_gray_at_read)
  );

  always_comb begin
    for (int bit_index = 0; bit_index <= 9; bit_index++) begin
      write_binary_at_read[bit_index] = ^(write_gray_at_read >> bit_index);
    end
    frame_write_at_read[2] = frame_write_gray_at_read[2];
    frame_write_at_read[1] = frame_write_gray_at_read[2] ^ frame_write_gray_at_read[1];
    frame_write_at_read[0] = frame_write_gray_at_read[2] ^ frame_write_gray_at_read[1] ^ frame_write_gray_at_read[0];
  end

  assign issue = read_ready && !core_reset && !flushing && (write_binary_at_read != read_binary) && (occupancy < 3'd4);
  assign issue_last = (frame_write_at_read != frame_read) && (frame_end[frame_read[1:0]] == read_binary);

  always_ff @(posedge clk_fab) begin
    if (read_clear) begin
      read_binary <= 10'd0;
      read_gray <= 10'd0;
      frame_read <= 3'd0;
      frame_read_gray <= 3'd0;
    end else if (issue) begin
      read_binary <= read_binary + 10'd1;
      read_gray <= (read_binary + 10'd1) ^ ((read_binary + 10'd1) >> 1);
      if (issue_last) begin
        frame_read <= frame_read + 3'd1;
        frame_read_gray <= (frame_read + 3'd1) ^ ((frame_read + 3'd1) >> 1);
      end
    end
  end

  assign ram_read_enable = issue;
  assign ram_read_addr = read_binary[8:0];

  // READ PIPELINE
  // The macro output goes straight into word_data.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      fetch_valid <= issue;
      fetch_last <= issue_last;
      word_valid <= fetch_valid && !core_reset && !flushing;
      word_last <= fetch_last;
    end
  end

  always_ff @(posedge clk_fab) begin
    word_data <= ram_read_data;
  end

  assign take = m_axis_tvalid && m_axis_tready;
  assign load_output = (buffer_count != 3'd0) && (!m_axis_tvalid || m_axis_tready) && !core_reset && !flushing;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
      occupancy <= 3'd0;
    end else if (core_reset || flushing || read_clear) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
      occupancy <= 3'd0;
    end else begin
      if (word_valid) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (load_output) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, word_valid} - {2'd0, load_output};
      occupancy <= occupancy + {2'd0, issue} - {2'd0, load_output};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (word_valid) begin
      buffer[buffer_tail] <= {word_last, word_data};
    end
  end

  // STREAM REGISTERS
  // After a core reset the beat on the pins stays until taken, and an open
  // frame is then closed by a status word with the reset flag. The FIFO
  // itself is emptied at once, so the core side is not held by the DMA.
  assign open_next = take ? !m_axis_tlast : frame_open;
  assign closing = (core_reset || flushing) && (!m_axis_tvalid || take) && open_next;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      flushing <= 1'b0;
    end else if (core_reset) begin
      flushing <= 1'b1;
    end else if ((!m_axis_tvalid || take) && !open_next) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 64'd0;
      m_axis_tlast <= 1'b0;
    end else if (closing) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= 64'd2;
      m_axis_tlast <= 1'b1;
    end else if (load_output) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= buffer[buffer_head][63:0];
      m_axis_tlast <= buffer[buffer_head][64];
    end else if (take) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= open_next;
    end
  end

  // LEVEL AND EVENTS
  always_ff @(posedge clk_fab) begin
    if (read_clear) begin
      taken <= 10'd0;
    end else if (take && !core_reset && !flushing) begin
      taken <= taken + 10'd1;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      level <= 10'd0;
      frame_taken <= 1'b0;
    end else begin
      level <= read_ready ? (write_binary_at_read - taken) : 10'd0;
      frame_taken <= take && m_axis_tlast;
    end
  end

endmodule
