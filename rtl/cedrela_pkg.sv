// Sizes and field layouts shared by the correlator slices and the top.
package cedrela_pkg;

  // SIZING
  localparam int TAPS = 7;                 // code taps per channel
  localparam int PROMPT_TAP = TAPS / 2;    // middle tap
  localparam int CHANNELS = 8;             // channels per slice in F1
  localparam int CHANNELS_F2 = 4;          // channels per slice in F2
  localparam int SLICES = 4;
  localparam int ANTENNAS = 4;

  // MEMORY GEOMETRY
  localparam int CODE_WORDS_PER_CHANNEL = 128;
  localparam int CODE_CHIPS_MAX = 4096;
  localparam int ACC_ADDR_BITS = 9;        // {bank, channel, antenna, tap}
  localparam int RESULT_DEPTH = 512;

  // ARITHMETIC WIDTHS
  localparam int PSUM_BITS = 9;            // 16-sample partial sum
  localparam int ACC_BITS = 16;            // accumulated I or Q
  localparam int PHASE_BITS = 16;          // CORDIC output

  // CHANNEL REGISTER INDEX (cfg_addr[2:0])
  localparam logic [2:0] REG_CARR_FREQ  = 3'd0;
  localparam logic [2:0] REG_CARR_PHASE = 3'd1;
  localparam logic [2:0] REG_CODE_RATE  = 3'd2;
  localparam logic [2:0] REG_CODE_PHASE = 3'd3;
  localparam logic [2:0] REG_CODE_CTRL  = 3'd4;
  localparam logic [2:0] REG_CHAN_CTRL  = 3'd5;

  // MODES
  localparam logic MODE_F1 = 1'b0;
  localparam logic MODE_F2 = 1'b1;

endpackage
