// AXI4-Lite slave with the fabric registers, forwarding core and sample domain accesses.
module axil_regs
  import cedrela_pkg::*;
(
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  // AXI4-LITE SLAVE
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // CORE DOMAIN
  input  logic         core_reset,          // core reset seen on this side
  input  logic         core_ready,          // link to the core side up
  input  logic         core_released,       // core reset pin seen high
  input  logic         core_mode,           // mode of the core's current epoch
  output logic         command_send,
  output logic [48:0]  command_data,        // {write, address, data}
  input  logic         command_busy,
  input  logic         command_done,
  input  logic [31:0]  command_answer,
  input  logic         event_request,
  input  logic [1:0]   event_data,          // {saturation, overrun}
  output logic         event_answer,

  // RESULT STREAM
  input  logic [9:0]   stream_level,
  input  logic         frame_taken,

  // SAMPLE DOMAIN
  input  logic         smp_reset,
  input  logic         smp_ready,
  output logic         schedule_send,
  output logic [121:0] schedule_data,       // {clear, load, schedule}
  input  logic         schedule_busy,
  input  logic         status_request,
  input  logic [24:0]  status_data,         // {drop_event, drops, overflow, high_water}
  output logic         status_answer
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [3:0] REVISION = 4'd1;    // design revision, ID bits 7:4

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    EXECUTE,
    CORE_WAIT,
    RESPOND
  } state_t;

  // PIN REGISTERS
  logic        aw_valid;
  logic [15:0] aw_addr;
  logic        w_valid;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_valid;
  logic [15:0] ar_addr;

  // REQUEST
  state_t      state;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [3:0]  request_strb;
  logic [1:0]  response;
  logic [31:0] response_data;

  // DECODE
  logic        aligned;
  logic        is_fabric;
  logic        is_core;
  logic        is_slot;
  logic        full_word;
  logic [31:0] fabric_read;

  // FABRIC REGISTERS
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_events;
  logic [5:0]  irq_clear;
  logic        run;
  logic [3:0]  tag_latency;
  logic [2:0]  last_slot;
  logic [13:0] slots [0:7];             // {length, blank, antenna}
  logic [6:0]  high_water;
  logic        overflow;
  logic [15:0] drops;
  logic        core_link_was_up;
  logic        mode_synced;
  logic [1:0]  mode_seen;
  logic        mode_change;
  logic        schedule_pending;
  logic        clear_pending;
  logic        schedule_write;
  logic        clear_write;
  logic        schedule_stall;
  logic [111:0] slot_fields;

  // PIN REGISTERS
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      aw_valid <= 1'b0;
      aw_addr <= 16'd0;
      w_valid <= 1'b0;
      w_data <= 32'd0;
      w_strb <= 4'd0;
      ar_valid <= 1'b0;
      ar_addr <= 16'd0;
    end else begin
      aw_valid <= s_axil_awvalid;
      aw_addr <= s_axil_awaddr;
      w_valid <= s_axil_wvalid;
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
      ar_valid <= s_axil_arvalid;
      ar_addr <= s_axil_araddr;
    end
  end

  // DECODE
  assign aligned = (request_addr[1:0] == 2'b00);
  assign is_slot = (request_addr[15:5] == 11'h001);
  assign is_fabric = aligned && ((request_addr[15:5] == 11'h000 && request_addr[4:2] != 3'd7) || is_slot);
  assign is_core = aligned && ((request_addr == 16'h0100) || (request_addr == 16'h0104)
                   || (request_addr[15:10] == 6'b000100 && request_addr[4:2] < 3'd6)
                   || (request_addr[15:14] == 2'b10));
  assign full_word = (request_strb == 4'hF);

  genvar slot_index;
  for (slot_index = 0; slot_index < 8; slot_index++) begin : g_slot_fields
    assign slot_fields[14 * slot_index +: 14] = slots[slot_index];
  end

  always_comb begin
    fabric_read = 32'd0;
    if (is_slot) begin
      fabric_read = {16'd0, slots[request_addr[4:2]][13:6], slots[request_addr[4:2]][5:2], 2'd0, slots[request_addr[4:2]][1:0]};
    end else begin
      case (request_addr[4:2])
        3'd0: fabric_read = {24'hCED0C0, REVISION, 4'(TAPS)};
        3'd1: fabric_read = {26'd0, irq_status};
        3'd2: fabric_read = {26'd0, irq_enable};
        3'd3: fabric_read = {15'd0, ~core_ready, 6'd0, stream_level};
        3'd4: fabric_read = {21'd0, last_slot, tag_latency, 3'd0, run};
        3'd5: fabric_read = {drops, 7'd0, overflow, 1'b0, high_water};
        default: fabric_read = 32'd0;
      endcase
    end
  end

  // A write to SMP_CTRL or SMP_CLEAR waits while an earlier one is in flight
  assign schedule_write = (state == EXECUTE) && request_write && is_fabric && full_word && (request_addr == 16'h0010);
  assign clear_write = (state == EXECUTE) && request_write && is_fabric && full_word && (request_addr == 16'h0018) && request_data[0];
  assign schedule_stall = (schedule_write || clear_write) && smp_ready && schedule_busy;

  // REQUEST SEQUENCE
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 16'd0;
      request_data <= 32'd0;
      request_strb <= 4'd0;
      response <= OKAY;
      response_data <= 32'd0;
      command_send <= 1'b0;
    end else begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      command_send <= 1'b0;
      case (state)
        IDLE: begin
          // A write waiting beside a read goes first
          if (aw_valid && w_valid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (ar_valid) begin
            s_axil_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          request_write <= 1'b1;
          request_addr <= aw_addr;
          request_data <= w_data;
          request_strb <= w_strb;
          state <= EXECUTE;
        end

        READ_ACCEPT: begin
          request_write <= 1'b0;
          request_addr <= ar_addr;
          request_strb <= 4'hF;
          state <= EXECUTE;
        end

        EXECUTE: begin
          response_data <= 32'd0;
          if (!is_fabric && !is_core) begin
            response <= DECERR;
            state <= RESPOND;
          end else if (request_write && !full_word) begin
            response <= SLVERR;
            state <= RESPOND;
          end else if (is_fabric) begin
            if (!schedule_stall) begin
              response <= OKAY;
              response_data <= request_write ? 32'd0 : fabric_read;
              state <= RESPOND;
            end
          end else if (!core_released) begin
            // Once the reset pin is released the request waits for the link
            response <= SLVERR;
            state <= RESPOND;
          end else if (core_ready && !command_busy) begin
            command_send <= 1'b1;
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          // An accepted request still gets its answer if the core is reset
          if (core_reset) begin
            response <= SLVERR;
            response_data <= 32'd0;
            state <= RESPOND;
          end else if (command_done) begin
            response <= OKAY;
            response_data <= request_write ? 32'd0 : command_answer;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The handshake holds its own copy of the request from the send on
  assign command_data = {request_write, request_addr, request_data};

  // RESPONSE REGISTERS
  // The ready inputs act on these registers directly, so that a response
  // ends in the cycle it is taken.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end else if (state == RESPOND && request_write && !s_axil_bvalid) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= response;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end else if (state == RESPOND && !request_write && !s_axil_rvalid) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= response;
        s_axil_rdata <= response_data;
      end
    end
  end

  // FABRIC REGISTER WRITES
  assign irq_clear = (state == EXECUTE && request_write && is_fabric && full_word && request_addr == 16'h0004) ? request_data[5:0] : 6'd0;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      irq_enable <= 6'd0;
      run <= 1'b0;
      tag_latency <= 4'd0;
      last_slot <= 3'd0;
      for (int index = 0; index < 8; index++) begin
        slots[index] <= 14'd0;
      end
    end else if (state == EXECUTE && request_write && is_fabric && full_word) begin
      if (request_addr == 16'h0008) begin
        irq_enable <= request_data[5:0];
      end
      if (request_addr == 16'h0010 && !schedule_stall) begin
        run <= request_data[0];
        tag_latency <= request_data[7:4];
        last_slot <= request_data[10:8];
      end
      if (is_slot) begin
        slots[request_addr[4:2]] <= {request_data[15:8], request_data[7:4], request_data[1:0]};
      end
    end
  end

  // SCHEDULE TRANSFER
  // The command goes at once when the link is up. Written while the sample
  // domain is in reset, it waits for the link.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      schedule_pending <= 1'b0;
      clear_pending <= 1'b0;
      schedule_send <= 1'b0;
    end else begin
      schedule_send <= 1'b0;
      schedule_pending <= (schedule_pending && !schedule_send) || (schedule_write && !schedule_stall);
      clear_pending <= (clear_pending && !schedule_send) || (clear_write && !schedule_stall);
      if ((schedule_pending || clear_pending) && !schedule_busy && !schedule_send) begin
        schedule_send <= 1'b1;
      end
    end
  end

  assign schedule_data = {clear_pending, schedule_pending, slot_fields, last_slot, tag_latency, run};

  // SAMPLE DOMAIN STATUS
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      high_water <= 7'd0;
      overflow <= 1'b0;
      drops <= 16'd0;
    end else if (smp_reset) begin
      high_water <= 7'd0;
      overflow <= 1'b0;
      drops <= 16'd0;
    end else if (status_request) begin
      high_water <= status_data[6:0];
      overflow <= status_data[7];
      drops <= status_data[23:8];
    end
  end

  assign status_answer = status_request;
  assign event_answer = event_request;

  // INTERRUPTS
  // A core reset counts only when it takes down a link that was up, so the
  // resets at power-up leave IRQ_STATUS clear.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      core_link_was_up <= 1'b0;
    end else begin
      core_link_was_up <= core_ready;
    end
  end

  // MODE CHANGE
  // The current epoch's mode crosses from the core through a two-flop
  // synchronizer and two more stages. A change counts only while the link
  // to the core is up and was up a cycle before: the stages restart at 0
  // after a fabric reset, which would read as a change in F2, and the link
  // goes down no later than the extra stage passes on the mode that a core
  // reset clears.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_mode_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (core_mode),
    .q     (mode_synced)
  );

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      mode_seen <= 2'b00;
    end else begin
      mode_seen <= {mode_seen[0], mode_synced};
    end
  end

  assign mode_change = (mode_seen[0] != mode_seen[1]) && core_ready && core_link_was_up;

  assign irq_events = {mode_change,
                       core_reset && core_link_was_up,
                       event_request && event_data[1],
                       status_request && status_data[24],
                       event_request && event_data[0],
                       frame_taken};

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      irq_status <= 6'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
