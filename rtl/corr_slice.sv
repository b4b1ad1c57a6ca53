// Correlator slice: eight time-interleaved channels with code SRAMs and an accumulator SRAM.
module corr_slice
  import cedrela_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,          // synchronized in the top
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // ROUND ISSUE
  input  logic        sample_valid,        // one cycle a round
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,
  input  logic [1:0]  sample_antenna,
  input  logic        sample_blank,
  input  logic        sample_double,       // catch-up round, two blanked samples
  input  logic        sample_epoch_start,  // first round of an epoch
  input  logic        sample_block_end,    // last round of a block
  input  logic        sample_epoch_end,    // last round of an epoch
  input  logic        sample_bank,         // accumulator bank of this round's epoch
  input  logic        sample_mode,         // 0 F1, 1 F2

  // CHANNEL REGISTERS
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,            // {channel, register}
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  // CODE MEMORY
  input  logic        code_valid,
  input  logic        code_write,
  input  logic [9:0]  code_addr,           // {channel, word}
  input  logic [31:0] code_wdata,
  output logic        code_done,
  output logic [31:0] code_rdata,

  // ACCUMULATOR READ
  input  logic        acc_valid,
  input  logic [8:0]  acc_addr,            // {bank, channel, antenna, tap}
  output logic        acc_rvalid,
  output logic [31:0] acc_rdata,

  // STATUS
  output logic        status_epoch_done,   // last dump of an epoch written
  output logic        status_epoch_bank
);

endmodule
