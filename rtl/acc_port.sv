// Accumulator read port of the packer.
module acc_port
  import cedrela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PACKER PORT
  input  logic        acc_valid,
  input  logic [8:0]  acc_addr,
  output logic        acc_rvalid,
  output logic [31:0] acc_rdata,

  // DUMP READS
  input  logic        dump_read,
  input  logic [8:0]  dump_address,

  // FLAGS
  output logic        flag_bank,
  output logic [2:0]  flag_channel,
  input  logic [7:0]  flags,

  // ACCUMULATOR SRAM PORT A
  output logic        ram_enable,
  output logic [8:0]  ram_addr,
  input  logic [31:0] ram_rdata,
  output logic [31:0] read_data       // SRAM output register
);

  localparam int DEPTH = 4;

  // REQUEST QUEUE
  // The top keeps at most four reads unanswered.
  logic       request_valid;
  logic [8:0] request_addr;
  logic [8:0] queue [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] level;
  logic [8:0] head;
  logic       head_flag;
  logic       issue;

  assign head = queue[read_pointer];
  assign head_flag = (head[2:0] == 3'd7);
  assign issue = (level != 3'd0) & (head_flag | ~dump_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      request_valid <= acc_valid;
      if (request_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      level <= level + {2'b00, request_valid} - {2'b00, issue};
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= acc_addr;
    if (request_valid) begin
      queue[write_pointer] <= request_addr;
    end
  end

  // PORT A
  // Tap 7 holds no sums. Its reads take the bank flags and leave the port
  // to the dump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= dump_read | (issue & ~head_flag);
    end
  end

  always_ff @(posedge clk) begin
    if (dump_read) begin
      ram_addr <= dump_address;
    end else if (issue) begin
      ram_addr <= head;
    end
  end

  // The output register takes the SRAM only in the cycle after a read.
  logic ram_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_output <= 1'b0;
    end else begin
      ram_output <= ram_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_output) begin
      read_data <= ram_rdata;
    end
  end

  // ANSWER PIPELINE
  logic       access_valid;
  logic       output_valid;
  logic       answer_valid;
  logic       access_flag;
  logic       output_flag;
  logic       answer_flag;
  logic [3:0] access_entry;    // {bank, channel}
  logic [3:0] output_entry;
  logic [3:0] answer_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      output_valid <= access_valid;
      answer_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_flag <= head_flag;
    output_flag <= access_flag;
    answer_flag <= output_flag;
    access_entry <= head[8:5];
    output_entry <= access_entry;
    answer_entry <= output_entry;
  end

  assign flag_bank = answer_entry[3];
  assign flag_channel = answer_entry[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rvalid <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_rvalid <= answer_valid;
      if (answer_valid) begin
        acc_rdata <= answer_flag ? {24'd0, flags} : read_data;
      end
    end
  end

endmodule
