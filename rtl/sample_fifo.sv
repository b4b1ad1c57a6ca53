// Tagged sample FIFO from clk_smp to clk_core, 64 entries in flops with Gray pointers.
module sample_fifo (
  // WRITE SIDE
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        write_clear,       // crossing state back to empty
  input  logic        write_ready,       // link up
  input  logic        write,
  input  logic [7:0]  write_data,        // {i, q, antenna, blank, block_start}
  input  logic        status_clear,
  input  logic        status_taken,      // snapshot sent
  output logic [24:0] status,            // {drop_event, drops, overflow, high_water}

  // READ SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        read_clear,
  input  logic        read_ready,
  output logic [6:0]  level,
  output logic [7:0]  head,
  output logic [1:0]  second_tags,       // {blank, block_start} of the next entry
  input  logic        pop_one,
  input  logic        pop_two
);

  logic [7:0] store [0:63];

  logic [6:0] write_binary;
  logic [6:0] write_gray;
  logic [6:0] read_gray_at_write;
  logic [6:0] read_binary_at_write;
  logic [6:0] write_level;
  logic       full;
  logic       accept;
  logic       drop;

  logic [6:0]  high_water;
  logic        overflow;
  logic [15:0] drops;
  logic        drop_event;

  logic [6:0] read_binary;
  logic [6:0] read_gray;
  logic [6:0] read_published;
  logic [6:0] write_gray_at_read;
  logic [6:0] write_binary_at_read;
  logic [6:0] read_next;

  // WRITE POINTER
  always_comb begin
    for (int bit_index = 0; bit_index <= 6; bit_index++) begin
      read_binary_at_write[bit_index] = ^(read_gray_at_write >> bit_index);
    end
  end

  assign write_level = write_binary - read_binary_at_write;
  assign full = write_level[6];
  assign accept = write && write_ready && !full;
  assign drop = write && write_ready && full;

  always_ff @(posedge clk_smp) begin
    if (write_clear) begin
      write_binary <= 7'd0;
      write_gray <= 7'd0;
    end else if (accept) begin
      write_binary <= write_binary + 7'd1;
      write_gray <= (write_binary + 7'd1) ^ ((write_binary + 7'd1) >> 1);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (accept) begin
      store[write_binary[5:0]] <= write_data;
    end
  end

  sync_2ff #(.WIDTH(7)) u_read_pointer_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  // SAMPLE DOMAIN STATUS

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      high_water <= 7'd0;
      overflow <= 1'b0;
      drops <= 16'd0;
    end else if (status_clear) begin
      high_water <= 7'd0;
      overflow <= 1'b0;
      drops <= 16'd0;
    end else begin
      if (write_ready && write_level > high_water) begin
        high_water <= write_level;
      end
      if (drop) begin
        overflow <= 1'b1;
        if (drops != 16'hFFFF) begin
          drops <= drops + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      drop_event <= 1'b0;
    end else if (drop) begin
      drop_event <= 1'b1;
    end else if (status_taken) begin
      drop_event <= 1'b0;
    end
  end

  assign status = {drop_event, drops, overflow, high_water};

  // READ POINTER

  sync_2ff #(.WIDTH(7)) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  always_comb begin
    for (int bit_index = 0; bit_index <= 6; bit_index++) begin
      write_binary_at_read[bit_index] = ^(write_gray_at_read >> bit_index);
    end
  end

  // Registered against the pointer after this cycle's pop, so a pop is
  // never counted twice. Writes show one cycle later.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      level <= 7'd0;
    end else if (!read_ready || read_clear) begin
      level <= 7'd0;
    end else begin
      level <= write_binary_at_read - read_next;
    end
  end

  always_comb begin
    read_next = read_binary;
    if (pop_two) begin
      read_next = read_binary + 7'd2;
    end else if (pop_one) begin
      read_next = read_binary + 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_binary <= 7'd0;
    end else if (read_ready) begin
      read_binary <= read_next;
    end
  end

  // A catch-up round frees two entries. The published pointer follows one
  // step per cycle, so that its Gray code never changes two bits at once.
  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_published <= 7'd0;
      read_gray <= 7'd0;
    end else if (read_published != read_binary) begin
      read_published <= read_published + 7'd1;
      read_gray <= (read_published + 7'd1) ^ ((read_published + 7'd1) >> 1);
    end
  end

  assign head = store[read_binary[5:0]];
  assign second_tags = store[read_binary[5:0] + 6'd1][1:0];

endmodule
