// Request and answer across two clocks by toggles, with both payloads held stable.
module toggle_handshake #(
  parameter int REQUEST_WIDTH = 1,
  parameter int ANSWER_WIDTH = 1
) (
  // SOURCE SIDE
  input  logic                     src_clk,
  input  logic                     src_rst_n,
  input  logic                     src_clear,       // crossing state back to idle
  input  logic                     src_ready,       // link up, done may be reported
  input  logic                     send,
  input  logic [REQUEST_WIDTH-1:0] send_data,
  output logic                     busy,
  output logic                     done,            // one cycle, answer_data valid
  output logic [ANSWER_WIDTH-1:0]  answer_data,

  // DESTINATION SIDE
  input  logic                     dst_clk,
  input  logic                     dst_rst_n,
  input  logic                     dst_clear,
  input  logic                     dst_ready,
  output logic                     request,         // level until answered
  output logic [REQUEST_WIDTH-1:0] request_data,
  input  logic                     answer,
  input  logic [ANSWER_WIDTH-1:0]  answer_value
);

  logic request_toggle;
  logic answer_seen;
  logic waiting;
  logic request_seen;
  logic answer_toggle;

  // SOURCE

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      request_toggle <= 1'b0;
    end else if (send && !busy) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge src_clk) begin
    if (send && !busy) begin
      request_data <= send_data;
    end
  end

  sync_2ff #(.WIDTH(1)) u_answer_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      waiting <= 1'b0;
    end else if (src_clear) begin
      waiting <= 1'b0;
    end else if (send && !busy) begin
      waiting <= 1'b1;
    end else if (done) begin
      waiting <= 1'b0;
    end
  end

  assign busy = waiting | ~src_ready;
  assign done = waiting & src_ready & (answer_seen == request_toggle);

  // DESTINATION
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      answer_toggle <= 1'b0;
    end else if (answer && request) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (answer && request) begin
      answer_data <= answer_value;
    end
  end

  assign request = dst_ready & (request_seen != answer_toggle);

endmodule
