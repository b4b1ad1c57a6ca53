// Reset handshake between two clock domains that share crossings.
module reset_link (
  // SIDE A
  input  logic clk_a,
  input  logic rst_a_n,           // side A reset, synchronized
  input  logic pin_rst_a_n,       // side A reset pin
  input  logic a_done,            // side A has finished its part of a side B reset
  output logic a_peer_reset,      // side B is in reset
  output logic a_clear,           // clear the side A crossing state
  output logic a_ready,           // transfers allowed on side A

  // SIDE B
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic pin_rst_b_n,
  input  logic b_done,
  output logic b_peer_reset,
  output logic b_clear,
  output logic b_ready
);

  // SIDE A
  // The latch is set by the other side's pin and released only once that
  // side has cleared, so a short reset is never missed.
  logic a_latch;
  logic a_release;
  logic [1:0] a_ack_delay;
  logic a_wait;
  logic a_peer_ack;
  logic a_peer_wait;
  logic a_own_clear;

  logic b_latch;
  logic b_release;
  logic [1:0] b_ack_delay;
  logic b_wait;
  logic b_peer_ack;
  logic b_peer_wait;
  logic b_own_clear;

  always_ff @(posedge clk_a or negedge pin_rst_b_n) begin
    if (!pin_rst_b_n) begin
      a_latch <= 1'b1;
    end else if (a_release) begin
      a_latch <= 1'b0;
    end
  end

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_a_latch_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (a_latch),
    .q     (a_peer_reset)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_a_ack_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (b_ack_delay[1]),
    .q     (a_peer_ack)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_a_wait_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (b_wait),
    .q     (a_peer_wait)
  );

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      a_ack_delay <= 2'b00;
      a_wait <= 1'b1;
    end else begin
      a_ack_delay <= {a_ack_delay[0], a_peer_reset & a_done};
      if (a_own_clear) begin
        a_wait <= 1'b0;
      end
    end
  end

  assign a_own_clear = a_wait & a_peer_ack;
  assign a_release = a_peer_reset & a_ack_delay[1] & ~a_peer_wait;
  assign a_clear = (a_peer_reset & a_done) | a_own_clear;
  assign a_ready = ~a_wait & ~a_peer_reset;

  // SIDE B
  always_ff @(posedge clk_b or negedge pin_rst_a_n) begin
    if (!pin_rst_a_n) begin
      b_latch <= 1'b1;
    end else if (b_release) begin
      b_latch <= 1'b0;
    end
  end

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_b_latch_sync (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (b_latch),
    .q     (b_peer_reset)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_b_ack_sync (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (a_ack_delay[1]),
    .q     (b_peer_ack)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_b_wait_sync (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (a_wait),
    .q     (b_peer_wait)
  );

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      b_ack_delay <= 2'b00;
      b_wait <= 1'b1;
    end else begin
      b_ack_delay <= {b_ack_delay[0], b_peer_reset & b_done};
      if (b_own_clear) begin
        b_wait <= 1'b0;
      end
    end
  end

  assign b_own_clear = b_wait & b_peer_ack;
  assign b_release = b_peer_reset & b_ack_delay[1] & ~b_peer_wait;
  assign b_clear = (b_peer_reset & b_done) | b_own_clear;
  assign b_ready = ~b_wait & ~b_peer_reset;

endmodule
