// Core side of the register path, with CORE_CTRL, CORE_STATUS and the slice accesses.
module core_regs (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // REQUESTS FROM THE FABRIC SIDE
  input  logic        request,
  input  logic [48:0] request_data,        // {write, address, data}
  output logic        answer,
  output logic [31:0] answer_value,

  // CORE_CTRL AND CORE_STATUS
  output logic [15:0] ctrl_epoch_blocks,
  output logic        ctrl_mode,
  output logic [1:0]  ctrl_ref_antenna,
  output logic        restart,
  input  logic        status_mode,
  input  logic        status_waiting,
  input  logic [15:0] status_epoch,

  // SLICE CHANNEL REGISTERS
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_done,
  input  logic [31:0] cfg_rdata [0:3],

  // SLICE CODE MEMORY
  output logic [3:0]  code_valid,
  output logic        code_write,
  output logic [9:0]  code_addr,
  output logic [31:0] code_wdata,
  input  logic [3:0]  code_done,
  input  logic [31:0] code_rdata [0:3],

  // EVENTS TO THE FABRIC SIDE
  input  logic        overrun_event,
  input  logic        saturation_event,
  input  logic        event_busy,
  output logic        event_send,
  output logic [1:0]  event_data           // {saturation, overrun}
);

  typedef enum logic [1:0] {
    IDLE,
    SLICE,
    ANSWER
  } state_t;

  state_t      state;
  logic        write;
  logic [15:0] address;
  logic [31:0] data;
  logic        is_ctrl;
  logic        is_status;
  logic        is_code;
  logic [1:0]  slice;
  logic [1:0]  slice_held;
  logic        code_held;
  logic        slice_answer;
  logic        access_clk;

  assign write = request_data[48];
  assign address = request_data[47:32];
  assign data = request_data[31:0];
  assign is_ctrl = (address == 16'h0100);
  assign is_status = (address == 16'h0104);
  assign is_code = address[15];
  assign slice = is_code ? address[13:12] : address[9:8];
  assign slice_answer = code_held ? code_done[slice_held] : cfg_done[slice_held];

  // SEQUENCE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      cfg_valid <= 4'd0;
      code_valid <= 4'd0;
    end else begin
      cfg_valid <= 4'd0;
      code_valid <= 4'd0;
      case (state)
        IDLE: begin
          if (request) begin
            if (is_ctrl || is_status) begin
              state <= ANSWER;
            end else begin
              if (is_code) begin
                code_valid <= 4'd1 << slice;
              end else begin
                cfg_valid <= 4'd1 << slice;
              end
              state <= SLICE;
            end
          end
        end

        SLICE: begin
          if (slice_answer) begin
            state <= ANSWER;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign answer = (state == ANSWER);

  // ACCESS REGISTERS
  // Loaded only on a request or a slice's answer. The gate is also open in
  // reset, because a two-state simulator that starts with the reset low sees
  // no falling edge and resets the flops only on a clock edge.
  clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (request || (state == SLICE) || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slice_held <= 2'd0;
      code_held <= 1'b0;
      answer_value <= 32'd0;
      cfg_write <= 1'b0;
      cfg_addr <= 6'd0;
      cfg_wdata <= 32'd0;
      code_write <= 1'b0;
      code_addr <= 10'd0;
      code_wdata <= 32'd0;
    end else if ((state == IDLE) && request) begin
      if (is_ctrl) begin
        answer_value <= {16'd0, ctrl_epoch_blocks} | {13'd0, ctrl_ref_antenna, ctrl_mode, 16'd0};
      end else if (is_status) begin
        answer_value <= {status_epoch, 14'd0, status_waiting, status_mode};
      end else begin
        slice_held <= slice;
        code_held <= is_code;
        if (is_code) begin
          code_write <= write;
          code_addr <= {address[11:9], address[8:2]};
          code_wdata <= data;
        end else begin
          cfg_write <= write;
          cfg_addr <= {address[7:5], address[4:2]};
          cfg_wdata <= data;
        end
      end
    end else if ((state == SLICE) && slice_answer) begin
      answer_value <= code_held ? code_rdata[slice_held] : cfg_rdata[slice_held];
    end
  end

  // CORE_CTRL
  always_ff @(posedge access_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctrl_epoch_blocks <= 16'd40;
      ctrl_mode <= 1'b0;
      ctrl_ref_antenna <= 2'd0;
    end else if (request && state == IDLE && is_ctrl && write) begin
      ctrl_epoch_blocks <= data[15:0];
      ctrl_mode <= data[16];
      ctrl_ref_antenna <= data[18:17];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      restart <= 1'b0;
    end else begin
      restart <= 1'b0;
      if (request && state == IDLE && is_ctrl && write) begin
        restart <= data[31];
      end
    end
  end

  // EVENTS
  logic [1:0] event_pending;
  logic [1:0] event_new;

  assign event_new = {saturation_event, overrun_event};
  assign event_send = (event_pending != 2'd0) && !event_busy;
  assign event_data = event_pending;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_pending <= 2'd0;
    end else if (event_send) begin
      event_pending <= event_new;
    end else begin
      event_pending <= event_pending | event_new;
    end
  end

endmodule
