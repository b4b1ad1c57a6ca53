// Staged, applied and running registers of the eight channels.
module channel_state
  import cedrela_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // CHANNEL REGISTER PORT
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [5:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_done,
  output logic [31:0]     cfg_rdata,

  // EPOCH AND BLOCK BOUNDARIES
  input  logic            epoch_load,         // first round of an epoch at the slice inputs
  input  logic            epoch_mode,
  input  logic            epoch_window,       // boundary reads still to come
  input  logic            block_load,         // first round of a later block at the slice inputs
  output logic [7:0]      epoch_enable,       // enables that this boundary applies

  // STATE READ
  input  logic            read_valid,
  input  logic [2:0]      read_channel,
  input  logic            read_epoch_start,
  output logic [31:0]     read_carrier_phase,
  output logic [31:0]     read_carrier_frequency,
  output logic [31:0]     read_code_phase,
  output logic [30:0]     read_code_rate,
  output logic [1:0]      read_subchip,
  output logic [11:0]     read_chip,
  output logic [11:0]     read_length_minus_one,
  output logic            read_spacing,
  output logic            read_boc,
  output logic            read_enable,
  output logic            read_priming,
  output logic [TAPS-1:0] read_line,
  output logic            read_buffer_select,
  output logic            read_need_current,
  output logic            read_need_next,

  // STATE WRITE
  input  logic            write_valid,
  input  logic [2:0]      write_channel,
  input  logic [31:0]     write_carrier_phase,
  input  logic [31:0]     write_code_phase,
  input  logic [1:0]      write_subchip,
  input  logic [11:0]     write_chip,
  input  logic [TAPS-1:0] write_line,
  input  logic            write_buffer_select,
  input  logic            write_need_current,
  input  logic            write_need_next
);

  // REQUEST REGISTERS
  logic        request_pending;
  logic        request_write;
  logic [2:0]  request_channel;
  logic [2:0]  request_register;
  logic [31:0] request_data;
  logic        perform;

  // Requests wait while an epoch's first round reads the staged values, so
  // that a write lands wholly before or wholly after that boundary.
  assign perform = request_pending & ~epoch_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (!request_pending) begin
      request_pending <= cfg_valid;
    end else if (perform) begin
      request_pending <= 1'b0;
    end
  end

  // The pins are taken in every cycle without a pending request, which
  // keeps the input paths free of the valid's fan-out. The next request
  // comes only after the answer.
  always_ff @(posedge clk) begin
    if (!request_pending) begin
      request_write <= cfg_write;
      request_channel <= cfg_addr[5:3];
      request_register <= cfg_addr[2:0];
      request_data <= cfg_wdata;
    end
  end

  // STAGED REGISTERS
  logic [31:0] staged_carrier_frequency [CHANNELS];
  logic [31:0] staged_carrier_phase [CHANNELS];
  logic [30:0] staged_code_rate [CHANNELS];
  logic [31:0] staged_code_phase [CHANNELS];
  logic [27:0] staged_code_control [CHANNELS];   // {length - 1, boc, spacing, subchip, chip}
  logic        staged_enable [CHANNELS];
  logic        carrier_phase_written [CHANNELS];
  logic        code_phase_written [CHANNELS];
  logic        code_control_written [CHANNELS];

  logic [27:0] request_code_control;

  assign request_code_control = {request_data[31:20], request_data[17:16], request_data[13:12], request_data[11:0]};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_staged
    logic channel_write;
    logic [5:0] register_write;
    logic [4:0] register_clk;
    logic boundary_read;

    assign channel_write = perform & request_write & (request_channel == c);
    assign boundary_read = read_valid & read_epoch_start & (read_channel == c);

    for (genvar r = 0; r < 6; r++) begin : g_register
      assign register_write[r] = channel_write & (request_register == r);
    end

    for (genvar r = 0; r < 5; r++) begin : g_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (register_write[r]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[r])
      );
    end

    logic [31:0] carrier_frequency_value;
    logic [31:0] carrier_phase_value;
    logic [30:0] code_rate_value;
    logic [31:0] code_phase_value;
    logic [27:0] code_control_value;

    always_ff @(posedge register_clk[REG_CARR_FREQ] or negedge rst_n) begin
      if (!rst_n) begin
        carrier_frequency_value <= '0;
      end else begin
        carrier_frequency_value <= request_data;
      end
    end

    always_ff @(posedge register_clk[REG_CARR_PHASE] or negedge rst_n) begin
      if (!rst_n) begin
        carrier_phase_value <= '0;
      end else begin
        carrier_phase_value <= request_data;
      end
    end

    always_ff @(posedge register_clk[REG_CODE_RATE] or negedge rst_n) begin
      if (!rst_n) begin
        code_rate_value <= '0;
      end else begin
        code_rate_value <= request_data[30:0];
      end
    end

    always_ff @(posedge register_clk[REG_CODE_PHASE] or negedge rst_n) begin
      if (!rst_n) begin
        code_phase_value <= '0;
      end else begin
        code_phase_value <= request_data;
      end
    end

    always_ff @(posedge register_clk[REG_CODE_CTRL] or negedge rst_n) begin
      if (!rst_n) begin
        code_control_value <= '0;
      end else begin
        code_control_value <= request_code_control;
      end
    end

    assign staged_carrier_frequency[c] = carrier_frequency_value;
    assign staged_carrier_phase[c] = carrier_phase_value;
    assign staged_code_rate[c] = code_rate_value;
    assign staged_code_phase[c] = code_phase_value;
    assign staged_code_control[c] = code_control_value;

    // Written flags never meet a write here, because writes wait out the
    // boundary window.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_enable[c] <= 1'b0;
        carrier_phase_written[c] <= 1'b0;
        code_phase_written[c] <= 1'b0;
        code_control_written[c] <= 1'b0;
      end else begin
        if (register_write[REG_CHAN_CTRL]) begin
          staged_enable[c] <= request_data[0];
        end
        if (register_write[REG_CARR_PHASE]) begin
          carrier_phase_written[c] <= 1'b1;
        end else if (boundary_read) begin
          carrier_phase_written[c] <= 1'b0;
        end
        if (register_write[REG_CODE_PHASE]) begin
          code_phase_written[c] <= 1'b1;
        end else if (boundary_read) begin
          code_phase_written[c] <= 1'b0;
        end
        if (register_write[REG_CODE_CTRL]) begin
          code_control_written[c] <= 1'b1;
        end else if (boundary_read) begin
          code_control_written[c] <= 1'b0;
        end
      end
    end
  end

  // STAGED READ
  // One channel mux serves both the boundary reads and register reads.
  logic [2:0]  staged_channel;
  logic [31:0] staged_carrier_frequency_read;
  logic [31:0] staged_carrier_phase_read;
  logic [30:0] staged_code_rate_read;
  logic [31:0] staged_code_phase_read;
  logic [27:0] staged_code_control_read;
  logic        staged_enable_read;
  logic [31:0] register_read;

  assign staged_channel = epoch_window ? read_channel : request_channel;
  assign staged_carrier_frequency_read = staged_carrier_frequency[staged_channel];
  assign staged_carrier_phase_read = staged_carrier_phase[staged_channel];
  assign staged_code_rate_read = staged_code_rate[staged_channel];
  assign staged_code_phase_read = staged_code_phase[staged_channel];
  assign staged_code_control_read = staged_code_control[staged_channel];
  assign staged_enable_read = staged_enable[staged_channel];

  always_comb begin
    case (request_register)
      REG_CARR_FREQ:  register_read = staged_carrier_frequency_read;
      REG_CARR_PHASE: register_read = staged_carrier_phase_read;
      REG_CODE_RATE:  register_read = {1'b0, staged_code_rate_read};
      REG_CODE_PHASE: register_read = staged_code_phase_read;
      REG_CODE_CTRL:  register_read = {staged_code_control_read[27:16], 2'b00, staged_code_control_read[15:14], 2'b00, staged_code_control_read[13:0]};
      REG_CHAN_CTRL:  register_read = {31'd0, staged_enable_read};
      default:        register_read = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= perform;
      if (perform) begin
        cfg_rdata <= register_read;
      end
    end
  end

  // APPLIED CONFIGURATION
  // Loaded for every channel of the round's mode when the first round of an
  // epoch enters, before any of its slots reads it. Channels 4 to 7 hold in F2.
  logic [31:0] applied_frequency [CHANNELS];
  logic [30:0] applied_rate [CHANNELS];
  logic [11:0] applied_length_minus_one [CHANNELS];
  logic        applied_spacing [CHANNELS];
  logic        applied_boc [CHANNELS];
  logic        applied_enable [CHANNELS];
  logic        priming [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_applied
    logic load;
    logic load_clk;

    assign load = epoch_load & ((epoch_mode == MODE_F1) || (c < CHANNELS_F2));
    assign epoch_enable[c] = load & staged_enable[c];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    logic [31:0] frequency_value;
    logic [30:0] rate_value;
    logic [11:0] length_value;
    logic        boc_value;
    logic        spacing_value;
    logic        enable_value;

    always_ff @(posedge load_clk) begin
      frequency_value <= staged_carrier_frequency[c];
      rate_value <= staged_code_rate[c];
      length_value <= staged_code_control[c][27:16];
      boc_value <= staged_code_control[c][15];
      spacing_value <= staged_code_control[c][14];
    end

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_value <= 1'b0;
      end else begin
        enable_value <= staged_enable[c];
      end
    end

    assign applied_frequency[c] = frequency_value;
    assign applied_rate[c] = rate_value;
    assign applied_length_minus_one[c] = length_value;
    assign applied_boc[c] = boc_value;
    assign applied_spacing[c] = spacing_value;
    assign applied_enable[c] = enable_value;

    // A channel primes in the first block after it is enabled or its code
    // position is written.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        priming[c] <= 1'b0;
      end else if (load) begin
        priming[c] <= staged_enable[c] & (~applied_enable[c] | code_control_written[c]);
      end else if (block_load) begin
        priming[c] <= 1'b0;
      end
    end
  end

  // RUNNING STATE
  logic [31:0]     carrier_phase [CHANNELS];
  logic [31:0]     code_phase [CHANNELS];
  logic [1:0]      subchip [CHANNELS];
  logic [11:0]     chip [CHANNELS];
  logic [TAPS-1:0] line [CHANNELS];
  logic            buffer_select [CHANNELS];
  logic            need_current [CHANNELS];
  logic            need_next [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_running
    logic state_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_channel == c)),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    logic [31:0]     carrier_phase_value;
    logic [31:0]     code_phase_value;
    logic [1:0]      subchip_value;
    logic [11:0]     chip_value;
    logic [TAPS-1:0] line_value;
    logic            buffer_select_value;
    logic            need_current_value;
    logic            need_next_value;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_phase_value <= '0;
        code_phase_value <= '0;
        subchip_value <= '0;
        chip_value <= '0;
        line_value <= '0;
        buffer_select_value <= 1'b0;
        need_current_value <= 1'b1;
        need_next_value <= 1'b1;
      end else begin
        carrier_phase_value <= write_carrier_phase;
        code_phase_value <= write_code_phase;
        subchip_value <= write_subchip;
        chip_value <= write_chip;
        line_value <= write_line;
        buffer_select_value <= write_buffer_select;
        need_current_value <= write_need_current;
        need_next_value <= write_need_next;
      end
    end

    assign carrier_phase[c] = carrier_phase_value;
    assign code_phase[c] = code_phase_value;
    assign subchip[c] = subchip_value;
    assign chip[c] = chip_value;
    assign line[c] = line_value;
    assign buffer_select[c] = buffer_select_value;
    assign need_current[c] = need_current_value;
    assign need_next[c] = need_next_value;
  end

  // STATE READ
  // At the boundary a written value takes the place of the running one.
  logic boundary;
  logic prime_now;

  assign boundary = read_valid & read_epoch_start;
  assign prime_now = boundary & priming[read_channel];

  assign read_carrier_phase = (boundary & carrier_phase_written[read_channel]) ? staged_carrier_phase_read : carrier_phase[read_channel];
  assign read_code_phase = (boundary & code_phase_written[read_channel]) ? staged_code_phase_read : code_phase[read_channel];
  assign read_subchip = (boundary & code_control_written[read_channel]) ? staged_code_control_read[13:12] : subchip[read_channel];
  assign read_chip = (boundary & code_control_written[read_channel]) ? staged_code_control_read[11:0] : chip[read_channel];
  assign read_line = prime_now ? '0 : line[read_channel];
  assign read_buffer_select = buffer_select[read_channel];
  assign read_need_current = prime_now | need_current[read_channel];
  assign read_need_next = prime_now | need_next[read_channel];

  assign read_carrier_frequency = applied_frequency[read_channel];
  assign read_code_rate = applied_rate[read_channel];
  assign read_length_minus_one = applied_length_minus_one[read_channel];
  assign read_spacing = applied_spacing[read_channel];
  assign read_boc = applied_boc[read_channel];
  assign read_enable = applied_enable[read_channel];
  assign read_priming = priming[read_channel];

endmodule
