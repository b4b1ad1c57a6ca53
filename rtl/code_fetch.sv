// Code word buffers of the channels and the two code SRAM ports.
module code_fetch
  import cedrela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CODE MEMORY PORT
  input  logic        code_valid,
  input  logic        code_write,
  input  logic [9:0]  code_addr,
  input  logic [31:0] code_wdata,
  output logic        code_done,
  output logic [31:0] code_rdata,

  // FETCH REQUEST AT THE ADD STAGE
  input  logic        fetch_valid,
  input  logic [2:0]  fetch_channel,
  input  logic [6:0]  fetch_word,
  input  logic        fetch_buffer,

  // CODE BITS AT THE ADD STAGE
  input  logic [2:0]  add_channel,
  input  logic [4:0]  add_chip_bit,
  input  logic        add_buffer_select,
  output logic        candidate_stay,
  output logic        candidate_step,
  output logic        candidate_cross,

  // CODE SRAMS
  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [8:0]  ram_addr [2],
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata [2]
);

  // REQUEST REGISTERS
  logic       request_pending;
  logic       request_write;
  logic [9:0] request_addr;
  logic [1:0] request_served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (!request_pending) begin
      request_pending <= code_valid;
    end else if (|request_served) begin
      request_pending <= 1'b0;
    end
  end

  // The pins are taken in every cycle without a pending request, which
  // keeps the input paths free of the valid's fan-out. The next request
  // comes only after the answer.
  always_ff @(posedge clk) begin
    if (!request_pending) begin
      request_write <= code_write;
      request_addr <= code_addr;
      ram_wdata <= code_wdata;
    end
  end

  // SRAM PORTS
  // A fetch takes its channel's own cycle, and a load or read waits for a
  // cycle without one.
  logic [1:0] fetch_here;

  for (genvar s = 0; s < 2; s++) begin : g_port
    assign fetch_here[s] = fetch_valid & (fetch_channel[2] == s);
    assign request_served[s] = request_pending & (request_addr[9] == s) & ~fetch_here[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_enable[s] <= 1'b0;
        ram_write[s] <= 1'b0;
      end else begin
        ram_enable[s] <= fetch_here[s] | request_served[s];
        ram_write[s] <= request_served[s] & request_write;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_here[s]) begin
        ram_addr[s] <= {fetch_channel[1:0], fetch_word};
      end else if (request_served[s]) begin
        ram_addr[s] <= request_addr[8:0];
      end
    end
  end

  // SRAM OUTPUT REGISTERS
  // Each takes its SRAM only in the cycle after an access.
  logic [1:0]  ram_output;
  logic [31:0] ram_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_output <= '0;
    end else begin
      ram_output <= ram_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_output[0]) begin
      ram_data[0] <= ram_rdata[0];
    end
    if (ram_output[1]) begin
      ram_data[1] <= ram_rdata[1];
    end
  end

  // RETURN TRACKING
  // Stage 1 is the SRAM cycle, stage 2 the output register, stage 3 the
  // buffer or answer register.
  logic       fetch_access;
  logic       fetch_output;
  logic       fetch_fill;
  logic [2:0] fetch_access_channel;
  logic [2:0] fetch_output_channel;
  logic [2:0] fetch_fill_channel;
  logic       fetch_access_buffer;
  logic       fetch_output_buffer;
  logic       fetch_fill_buffer;
  logic       request_access;
  logic       request_output;
  logic       request_answer;
  logic       request_access_ram;
  logic       request_output_ram;
  logic       request_answer_ram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_access <= 1'b0;
      fetch_output <= 1'b0;
      fetch_fill <= 1'b0;
      request_access <= 1'b0;
      request_output <= 1'b0;
      request_answer <= 1'b0;
    end else begin
      fetch_access <= fetch_valid;
      fetch_output <= fetch_access;
      fetch_fill <= fetch_output;
      request_access <= |request_served;
      request_output <= request_access;
      request_answer <= request_output;
    end
  end

  always_ff @(posedge clk) begin
    fetch_access_channel <= fetch_channel;
    fetch_output_channel <= fetch_access_channel;
    fetch_fill_channel <= fetch_output_channel;
    fetch_access_buffer <= fetch_buffer;
    fetch_output_buffer <= fetch_access_buffer;
    fetch_fill_buffer <= fetch_output_buffer;
    request_access_ram <= request_addr[9];
    request_output_ram <= request_access_ram;
    request_answer_ram <= request_output_ram;
  end

  // ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_done <= 1'b0;
      code_rdata <= '0;
    end else begin
      code_done <= request_answer;
      if (request_answer) begin
        code_rdata <= ram_data[request_answer_ram];
      end
    end
  end

  // WORD BUFFERS
  // Two buffers a channel, filled straight from the output register of the
  // channel's own SRAM.
  logic [31:0] buffer [CHANNELS][2];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic fill_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (fetch_fill && (fetch_fill_channel == c) && (fetch_fill_buffer == b)),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
      );

      logic [31:0] word;

      always_ff @(posedge fill_clk) begin
        word <= ram_data[c / CHANNELS_F2];
      end

      assign buffer[c][b] = word;
    end
  end

  // CODE BITS
  logic [31:0] word_current;
  logic [4:0]  chip_bit_next;

  assign word_current = buffer[add_channel][add_buffer_select];
  assign chip_bit_next = add_chip_bit + 5'd1;
  assign candidate_stay = word_current[add_chip_bit];
  assign candidate_step = word_current[chip_bit_next];
  assign candidate_cross = buffer[add_channel][~add_buffer_select][0];

endmodule
