module tb_dma_sink (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);
  import cedrela_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 1.0;

  frame_checker frames = new;

  bit          enabled = 0;              // set once the start-up resets have acted
  int          ready_mode = 0;           // 0 always, 1 held low, 2 random
  int          ready_share = 256;        // out of 256, in mode 2
  logic [31:0] noise = 32'h1;
  int          words_taken = 0;
  bit          beat_waiting = 0;
  logic [64:0] waiting_beat;

  initial tready = 1;

  function void set_mode(int mode, int share, logic [31:0] seed);
    ready_mode = mode;
    ready_share = share;
    noise = seed | 32'h1;
    if (mode != 0) frames.stalls_used = 1;
  endfunction

  // TREADY
  always @(posedge clk_fab) begin
    #(DRIVE_DELAY);
    case (ready_mode)
      0: tready = 1;
      1: tready = 0;
      default: begin
        noise ^= noise << 13;
        noise ^= noise >> 17;
        noise ^= noise << 5;
        tready = int'(noise[7:0]) < ready_share;
      end
    endcase
  end

  // BEATS
  // A beat seen at the fall with tvalid and tready is taken at the next rise.
  always @(negedge clk_fab) begin
    if (!enabled || !rst_fab_n) begin
      beat_waiting = 0;
    end else begin
      if (beat_waiting && (tvalid !== 1'b1 || {tlast, tdata} !== waiting_beat))
        bench_fail($sformatf("stream beat %016h (tlast %0d) was withdrawn or changed before it was taken",
                             waiting_beat[63:0], waiting_beat[64]));
      if (tvalid && tready) begin
        beat_waiting = 0;
        words_taken++;
        frames.take(tdata, tlast, $realtime);
      end else begin
        beat_waiting = tvalid === 1'b1;
        waiting_beat = {tlast, tdata};
      end
    end
  end

  always @(negedge rst_fab_n) begin
    if (enabled) begin
      beat_waiting = 0;
      frames.fab_reset();
    end
  end

endmodule
