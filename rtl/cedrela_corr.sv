// Cedrela-CORR top: sample path, four correlator slices, phase estimation and the result stream.
module cedrela_corr
  import cedrela_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_pll,
  input  logic        clk_fab,
  input  logic        clk_smp,
  input  logic        rst_fab_n,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,

  // AXI4-LITE SLAVE
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // AXI4-STREAM MASTER
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        irq,

  // RF FRONT END
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,
  output logic [1:0]  ant_sel,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // CLOCKS
  logic clk_fab_tree;
  logic clk_smp_tree;
  logic clk_core;
  logic select_fab;

  clock_test_mux u_fab_test_mux (
    .clk       (clk_fab),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_fab_tree)
  );

  clock_test_mux u_smp_test_mux (
    .clk       (clk_smp),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_smp_tree)
  );

  core_clock_mux u_clock_mux (
    .clk_pll    (clk_pll),
    .clk_fab    (clk_fab),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .select_fab (select_fab),
    .clk_core   (clk_core)
  );

  // RESETS
  logic fab_rst_n;
  logic core_rst_n;
  logic smp_rst_n;

  reset_sync u_fab_reset (
    .clk       (clk_fab_tree),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_smp_reset (
    .clk       (clk_smp_tree),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  // RESET LINKS BETWEEN DOMAINS
  logic fab_core_reset;
  logic fab_core_clear;
  logic fab_core_ready;
  logic core_fab_reset;
  logic core_fab_clear;
  logic core_fab_ready;

  logic smp_core_reset;
  logic smp_core_clear;
  logic smp_core_ready;
  logic core_smp_reset;
  logic core_smp_clear;
  logic core_smp_ready;

  logic fab_smp_reset;
  logic fab_smp_clear;
  logic fab_smp_ready;
  logic smp_fab_reset;
  logic smp_fab_clear;
  logic smp_fab_ready;

  reset_link u_fab_core_link (
    .clk_a        (clk_fab_tree),
    .rst_a_n      (fab_rst_n),
    .pin_rst_a_n  (rst_fab_n),
    .a_done       (1'b1),
    .a_peer_reset (fab_core_reset),
    .a_clear      (fab_core_clear),
    .a_ready      (fab_core_ready),
    .clk_b        (clk_core),
    .rst_b_n      (core_rst_n),
    .pin_rst_b_n  (rst_core_n),
    .b_done       (1'b1),
    .b_peer_reset (core_fab_reset),
    .b_clear      (core_fab_clear),
    .b_ready      (core_fab_ready)
  );

  reset_link u_smp_core_link (
    .clk_a        (clk_smp_tree),
    .rst_a_n      (smp_rst_n),
    .pin_rst_a_n  (rst_smp_n),
    .a_done       (1'b1),
    .a_peer_reset (smp_core_reset),
    .a_clear      (smp_core_clear),
    .a_ready      (smp_core_ready),
    .clk_b        (clk_core),
    .rst_b_n      (core_rst_n),
    .pin_rst_b_n  (rst_core_n),
    .b_done       (1'b1),
    .b_peer_reset (core_smp_reset),
    .b_clear      (core_smp_clear),
    .b_ready      (core_smp_ready)
  );

  reset_link u_fab_smp_link (
    .clk_a        (clk_fab_tree),
    .rst_a_n      (fab_rst_n),
    .pin_rst_a_n  (rst_fab_n),
    .a_done       (1'b1),
    .a_peer_reset (fab_smp_reset),
    .a_clear      (fab_smp_clear),
    .a_ready      (fab_smp_ready),
    .clk_b        (clk_smp_tree),
    .rst_b_n      (smp_rst_n),
    .pin_rst_b_n  (rst_smp_n),
    .b_done       (1'b1),
    .b_peer_reset (smp_fab_reset),
    .b_clear      (smp_fab_clear),
    .b_ready      (smp_fab_ready)
  );

  // SAMPLE DOMAIN
  logic [1:0]   capture_i;
  logic [1:0]   capture_q;
  logic         tag_valid;
  logic [1:0]   tag_antenna;
  logic         tag_blank;
  logic         tag_block_start;
  logic         schedule_request;
  logic [121:0] schedule_command;
  logic [24:0]  smp_status;
  logic         smp_status_busy;
  logic         smp_status_send;

  sample_capture u_sample_capture (
    .clk_smp   (clk_smp_tree),
    .rst_smp_n (smp_rst_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .sample_i  (capture_i),
    .sample_q  (capture_q)
  );

  slot_sequencer u_slot_sequencer (
    .clk_smp         (clk_smp_tree),
    .rst_smp_n       (smp_rst_n),
    .schedule_load   (schedule_request && schedule_command[120]),
    .schedule        (schedule_command[119:0]),
    .ant_sel         (ant_sel),
    .tag_valid       (tag_valid),
    .tag_antenna     (tag_antenna),
    .tag_blank       (tag_blank),
    .tag_block_start (tag_block_start)
  );

  assign smp_status_send = !smp_status_busy;

  // SAMPLE FIFO
  logic [6:0] fifo_level;
  logic [7:0] fifo_head;
  logic [1:0] fifo_second;
  logic       pop_one;
  logic       pop_two;

  sample_fifo u_sample_fifo (
    .clk_smp      (clk_smp_tree),
    .rst_smp_n    (smp_rst_n),
    .write_clear  (smp_core_clear),
    .write_ready  (smp_core_ready),
    .write        (tag_valid),
    .write_data   ({capture_i, capture_q, tag_antenna, tag_blank, tag_block_start}),
    .status_clear (schedule_request && schedule_command[121]),
    .status_taken (smp_status_send),
    .status       (smp_status),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .read_clear   (core_smp_clear),
    .read_ready   (core_smp_ready),
    .level        (fifo_level),
    .head         (fifo_head),
    .second_tags  (fifo_second),
    .pop_one      (pop_one),
    .pop_two      (pop_two)
  );

  // REGISTER PATHS
  logic         core_released;
  logic         status_mode;

  // The core reset pin as a level, to tell a reset from the link coming back
  sync_2ff #(.WIDTH(1)) u_core_pin_sync (
    .clk   (clk_fab_tree),
    .rst_n (fab_rst_n),
    .d     (rst_core_n),
    .q     (core_released)
  );

  logic         command_send;
  logic [48:0]  command_data;
  logic         command_busy;
  logic         command_done;
  logic [31:0]  command_answer;
  logic         core_request;
  logic [48:0]  core_request_data;
  logic         core_answer;
  logic [31:0]  core_answer_value;

  logic         event_send;
  logic [1:0]   event_data;
  logic         event_busy;
  logic         event_request;
  logic [1:0]   event_request_data;
  logic         event_answer;

  logic         schedule_send;
  logic [121:0] schedule_data;
  logic         schedule_busy;

  logic         status_request;
  logic [24:0]  status_request_data;
  logic         status_answer;

  logic [9:0]   stream_level;
  logic         frame_taken;

  axil_regs u_axil_regs (
    .clk_fab         (clk_fab_tree),
    .rst_fab_n       (fab_rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .core_reset      (fab_core_reset),
    .core_ready      (fab_core_ready),
    .core_released   (core_released),
    .core_mode       (status_mode),
    .command_send    (command_send),
    .command_data    (command_data),
    .command_busy    (command_busy),
    .command_done    (command_done),
    .command_answer  (command_answer),
    .event_request   (event_request),
    .event_data      (event_request_data),
    .event_answer    (event_answer),
    .stream_level    (stream_level),
    .frame_taken     (frame_taken),
    .smp_reset       (fab_smp_reset),
    .smp_ready       (fab_smp_ready),
    .schedule_send   (schedule_send),
    .schedule_data   (schedule_data),
    .schedule_busy   (schedule_busy),
    .status_request  (status_request),
    .status_data     (status_request_data),
    .status_answer   (status_answer)
  );

  toggle_handshake #(.REQUEST_WIDTH(49), .ANSWER_WIDTH(32)) u_command_handshake (
    .src_clk      (clk_fab_tree),
    .src_rst_n    (fab_rst_n),
    .src_clear    (fab_core_clear),
    .src_ready    (fab_core_ready),
    .send         (command_send),
    .send_data    (command_data),
    .busy         (command_busy),
    .done         (command_done),
    .answer_data  (command_answer),
    .dst_clk      (clk_core),
    .dst_rst_n    (core_rst_n),
    .dst_clear    (core_fab_clear),
    .dst_ready    (core_fab_ready),
    .request      (core_request),
    .request_data (core_request_data),
    .answer       (core_answer),
    .answer_value (core_answer_value)
  );

  toggle_handshake #(.REQUEST_WIDTH(2), .ANSWER_WIDTH(1)) u_event_handshake (
    .src_clk      (clk_core),
    .src_rst_n    (core_rst_n),
    .src_clear    (core_fab_clear),
    .src_ready    (core_fab_ready),
    .send         (event_send),
    .send_data    (event_data),
    .busy         (event_busy),
    .done         (),
    .answer_data  (),
    .dst_clk      (clk_fab_tree),
    .dst_rst_n    (fab_rst_n),
    .dst_clear    (fab_core_clear),
    .dst_ready    (fab_core_ready),
    .request      (event_request),
    .request_data (event_request_data),
    .answer       (event_answer),
    .answer_value (1'b0)
  );

  toggle_handshake #(.REQUEST_WIDTH(122), .ANSWER_WIDTH(1)) u_schedule_handshake (
    .src_clk      (clk_fab_tree),
    .src_rst_n    (fab_rst_n),
    .src_clear    (fab_smp_clear),
    .src_ready    (fab_smp_ready),
    .send         (schedule_send),
    .send_data    (schedule_data),
    .busy         (schedule_busy),
    .done         (),
    .answer_data  (),
    .dst_clk      (clk_smp_tree),
    .dst_rst_n    (smp_rst_n),
    .dst_clear    (smp_fab_clear),
    .dst_ready    (smp_fab_ready),
    .request      (schedule_request),
    .request_data (schedule_command),
    .answer       (schedule_request),
    .answer_value (1'b0)
  );

  toggle_handshake #(.REQUEST_WIDTH(25), .ANSWER_WIDTH(1)) u_status_handshake (
    .src_clk      (clk_smp_tree),
    .src_rst_n    (smp_rst_n),
    .src_clear    (smp_fab_clear),
    .src_ready    (smp_fab_ready),
    .send         (smp_status_send),
    .send_data    (smp_status),
    .busy         (smp_status_busy),
    .done         (),
    .answer_data  (),
    .dst_clk      (clk_fab_tree),
    .dst_rst_n    (fab_rst_n),
    .dst_clear    (fab_smp_clear),
    .dst_ready    (fab_smp_ready),
    .request      (status_request),
    .request_data (status_request_data),
    .answer       (status_answer),
    .answer_value (1'b0)
  );

  // CORE REGISTERS
  logic [15:0] ctrl_epoch_blocks;
  logic        ctrl_mode;
  logic [1:0]  ctrl_ref_antenna;
  logic        restart;
  logic        status_waiting;
  logic [15:0] status_epoch;
  logic [3:0]  cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_done;
  logic [31:0] cfg_rdata [0:3];
  logic [3:0]  code_valid;
  logic        code_write;
  logic [9:0]  code_addr;
  logic [31:0] code_wdata;
  logic [3:0]  code_done;
  logic [31:0] code_rdata [0:3];
  logic        overrun_event;
  logic        saturation_event;

  core_regs u_core_regs (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .scan_en           (scan_en),
    .request           (core_request),
    .request_data      (core_request_data),
    .answer            (core_answer),
    .answer_value      (core_answer_value),
    .ctrl_epoch_blocks (ctrl_epoch_blocks),
    .ctrl_mode         (ctrl_mode),
    .ctrl_ref_antenna  (ctrl_ref_antenna),
    .restart           (restart),
    .status_mode       (status_mode),
    .status_waiting    (status_waiting),
    .status_epoch      (status_epoch),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .code_valid        (code_valid),
    .code_write        (code_write),
    .code_addr         (code_addr),
    .code_wdata        (code_wdata),
    .code_done         (code_done),
    .code_rdata        (code_rdata),
    .overrun_event     (overrun_event),
    .saturation_event  (saturation_event),
    .event_busy        (event_busy),
    .event_send        (event_send),
    .event_data        (event_data)
  );

  // EPOCH CONTROL
  logic       round_valid;
  logic [1:0] round_i;
  logic [1:0] round_q;
  logic [1:0] round_antenna;
  logic       round_blank;
  logic       round_double;
  logic       round_epoch_start;
  logic       round_block_end;
  logic       round_epoch_end;
  logic       round_bank;
  logic       round_mode;
  logic       epoch_started;
  logic       epoch_started_bank;
  logic [4:0] bank_epoch [0:1];
  logic       bank_mode [0:1];
  logic [1:0] bank_ref_antenna [0:1];

  epoch_control u_epoch_control (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .fifo_level         (fifo_level),
    .fifo_head          (fifo_head),
    .fifo_second        (fifo_second),
    .pop_one            (pop_one),
    .pop_two            (pop_two),
    .ctrl_epoch_blocks  (ctrl_epoch_blocks),
    .ctrl_mode          (ctrl_mode),
    .ctrl_ref_antenna   (ctrl_ref_antenna),
    .restart            (restart),
    .round_valid        (round_valid),
    .round_i            (round_i),
    .round_q            (round_q),
    .round_antenna      (round_antenna),
    .round_blank        (round_blank),
    .round_double       (round_double),
    .round_epoch_start  (round_epoch_start),
    .round_block_end    (round_block_end),
    .round_epoch_end    (round_epoch_end),
    .round_bank         (round_bank),
    .round_mode         (round_mode),
    .select_fab         (select_fab),
    .status_mode        (status_mode),
    .status_waiting     (status_waiting),
    .status_epoch       (status_epoch),
    .epoch_started      (epoch_started),
    .epoch_started_bank (epoch_started_bank),
    .bank_epoch         (bank_epoch),
    .bank_mode          (bank_mode),
    .bank_ref_antenna   (bank_ref_antenna)
  );

  // CORRELATOR SLICES
  logic [3:0]  acc_valid;
  logic [8:0]  acc_addr [0:3];
  logic [3:0]  acc_rvalid;
  logic [31:0] acc_rdata [0:3];
  logic [3:0]  epoch_done;
  logic [3:0]  epoch_done_bank;

  corr_slice u_slice0 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .sample_valid       (round_valid),
    .sample_i           (round_i),
    .sample_q           (round_q),
    .sample_antenna     (round_antenna),
    .sample_blank       (round_blank),
    .sample_double      (round_double),
    .sample_epoch_start (round_epoch_start),
    .sample_block_end   (round_block_end),
    .sample_epoch_end   (round_epoch_end),
    .sample_bank        (round_bank),
    .sample_mode        (round_mode),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .code_valid         (code_valid[0]),
    .code_write         (code_write),
    .code_addr          (code_addr),
    .code_wdata         (code_wdata),
    .code_done          (code_done[0]),
    .code_rdata         (code_rdata[0]),
    .acc_valid          (acc_valid[0]),
    .acc_addr           (acc_addr[0]),
    .acc_rvalid         (acc_rvalid[0]),
    .acc_rdata          (acc_rdata[0]),
    .status_epoch_done  (epoch_done[0]),
    .status_epoch_bank  (epoch_done_bank[0])
  );

  corr_slice u_slice1 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .sample_valid       (round_valid),
    .sample_i           (round_i),
    .sample_q           (round_q),
    .sample_antenna     (round_antenna),
    .sample_blank       (round_blank),
    .sample_double      (round_double),
    .sample_epoch_start (round_epoch_start),
    .sample_block_end   (round_block_end),
    .sample_epoch_end   (round_epoch_end),
    .sample_bank        (round_bank),
    .sample_mode        (round_mode),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .code_valid         (code_valid[1]),
    .code_write         (code_write),
    .code_addr          (code_addr),
    .code_wdata         (code_wdata),
    .code_done          (code_done[1]),
    .code_rdata         (code_rdata[1]),
    .acc_valid          (acc_valid[1]),
    .acc_addr           (acc_addr[1]),
    .acc_rvalid         (acc_rvalid[1]),
    .acc_rdata          (acc_rdata[1]),
    .status_epoch_done  (epoch_done[1]),
    .status_epoch_bank  (epoch_done_bank[1])
  );

  corr_slice u_slice2 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .sample_valid       (round_valid),
    .sample_i           (round_i),
    .sample_q           (round_q),
    .sample_antenna     (round_antenna),
    .sample_blank       (round_blank),
    .sample_double      (round_double),
    .sample_epoch_start (round_epoch_start),
    .sample_block_end   (round_block_end),
    .sample_epoch_end   (round_epoch_end),
    .sample_bank        (round_bank),
    .sample_mode        (round_mode),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .code_valid         (code_valid[2]),
    .code_write         (code_write),
    .code_addr          (code_addr),
    .code_wdata         (code_wdata),
    .code_done          (code_done[2]),
    .code_rdata         (code_rdata[2]),
    .acc_valid          (acc_valid[2]),
    .acc_addr           (acc_addr[2]),
    .acc_rvalid         (acc_rvalid[2]),
    .acc_rdata          (acc_rdata[2]),
    .status_epoch_done  (epoch_done[2]),
    .status_epoch_bank  (epoch_done_bank[2])
  );

  corr_slice u_slice3 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .sample_valid       (round_valid),
    .sample_i           (round_i),
    .sample_q           (round_q),
    .sample_antenna     (round_antenna),
    .sample_blank       (round_blank),
    .sample_double      (round_double),
    .sample_epoch_start (round_epoch_start),
    .sample_block_end   (round_block_end),
    .sample_epoch_end   (round_epoch_end),
    .sample_bank        (round_bank),
    .sample_mode        (round_mode),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .code_valid         (code_valid[3]),
    .code_write         (code_write),
    .code_addr          (code_addr),
    .code_wdata         (code_wdata),
    .code_done          (code_done[3]),
    .code_rdata         (code_rdata[3]),
    .acc_valid          (acc_valid[3]),
    .acc_addr           (acc_addr[3]),
    .acc_rvalid         (acc_rvalid[3]),
    .acc_rdata          (acc_rdata[3]),
    .status_epoch_done  (epoch_done[3]),
    .status_epoch_bank  (epoch_done_bank[3])
  );

  // RESULTS
  logic        estimator_clear;
  logic        entry_valid;
  logic [31:0] entry;
  logic [1:0]  entry_antenna;
  logic        entry_last;
  logic        entry_ready;
  logic [1:0]  entry_ref_antenna;
  logic [3:0]  entry_written;
  logic        offsets_valid;
  logic [15:0] offset1;
  logic [15:0] offset2;
  logic [15:0] offset3;
  logic        offsets_taken;
  logic [9:0]  free_words;
  logic [2:0]  free_frames;
  logic [9:0]  result_write_pointer;
  logic [9:0]  result_read_pointer;
  logic        store_high;
  logic [8:0]  store_high_addr;
  logic [31:0] store_high_data;
  logic        store_low;
  logic [8:0]  store_low_addr;
  logic [31:0] store_low_data;
  logic        result_commit;
  logic        result_commit_last;

  result_packer u_result_packer (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .epoch_done         (epoch_done),
    .epoch_done_bank    (epoch_done_bank),
    .epoch_started      (epoch_started),
    .epoch_started_bank (epoch_started_bank),
    .bank_epoch         (bank_epoch),
    .bank_mode          (bank_mode),
    .bank_ref_antenna   (bank_ref_antenna),
    .acc_valid          (acc_valid),
    .acc_addr           (acc_addr),
    .acc_rvalid         (acc_rvalid),
    .acc_rdata          (acc_rdata),
    .estimator_clear    (estimator_clear),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .entry_antenna      (entry_antenna),
    .entry_last         (entry_last),
    .entry_ready        (entry_ready),
    .entry_ref_antenna  (entry_ref_antenna),
    .entry_written      (entry_written),
    .offsets_valid      (offsets_valid),
    .offset1            (offset1),
    .offset2            (offset2),
    .offset3            (offset3),
    .offsets_taken      (offsets_taken),
    .fifo_ready         (core_fab_ready),
    .free_words         (free_words),
    .free_frames        (free_frames),
    .write_pointer      (result_write_pointer),
    .read_pointer       (result_read_pointer),
    .store_high         (store_high),
    .store_high_addr    (store_high_addr),
    .store_high_data    (store_high_data),
    .store_low          (store_low),
    .store_low_addr     (store_low_addr),
    .store_low_data     (store_low_data),
    .commit             (result_commit),
    .commit_last        (result_commit_last),
    .overrun_event      (overrun_event),
    .saturation_event   (saturation_event)
  );

  phase_estimator u_phase_estimator (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .scan_en       (scan_en),
    .clear         (estimator_clear),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_antenna (entry_antenna),
    .entry_last    (entry_last),
    .entry_ready   (entry_ready),
    .ref_antenna   (entry_ref_antenna),
    .written       (entry_written),
    .offsets_valid (offsets_valid),
    .offset1       (offset1),
    .offset2       (offset2),
    .offset3       (offset3),
    .offsets_taken (offsets_taken)
  );

  // RESULT FIFO AND STREAM
  logic        ram_high_write;
  logic [8:0]  ram_high_addr;
  logic [31:0] ram_high_data;
  logic        ram_low_write;
  logic [8:0]  ram_low_addr;
  logic [31:0] ram_low_data;
  logic        ram_read_enable;
  logic [8:0]  ram_read_addr;
  logic [63:0] ram_read_data;

  result_fifo u_result_fifo (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .write_clear      (core_fab_clear),
    .write_ready      (core_fab_ready),
    .store_high       (store_high),
    .store_high_addr  (store_high_addr),
    .store_high_data  (store_high_data),
    .store_low        (store_low),
    .store_low_addr   (store_low_addr),
    .store_low_data   (store_low_data),
    .commit           (result_commit),
    .commit_last      (result_commit_last),
    .free_words       (free_words),
    .free_frames      (free_frames),
    .write_pointer    (result_write_pointer),
    .read_pointer     (result_read_pointer),
    .ram_high_write   (ram_high_write),
    .ram_high_addr    (ram_high_addr),
    .ram_high_data    (ram_high_data),
    .ram_low_write    (ram_low_write),
    .ram_low_addr     (ram_low_addr),
    .ram_low_data     (ram_low_data),
    .clk_fab          (clk_fab_tree),
    .rst_fab_n        (fab_rst_n),
    .read_clear       (fab_core_clear),
    .read_ready       (fab_core_ready),
    .core_reset       (fab_core_reset),
    .ram_read_enable  (ram_read_enable),
    .ram_read_addr    (ram_read_addr),
    .ram_read_data    (ram_read_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .level            (stream_level),
    .frame_taken      (frame_taken)
  );

  sram_2p_512x32 u_result_ram_lo (
    .read_clk     (clk_fab_tree),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[31:0]),
    .write_clk    (clk_core),
    .write_enable (ram_low_write),
    .write_addr   (ram_low_addr),
    .write_data   (ram_low_data)
  );

  sram_2p_512x32 u_result_ram_hi (
    .read_clk     (clk_fab_tree),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data[63:32]),
    .write_clk    (clk_core),
    .write_enable (ram_high_write),
    .write_addr   (ram_high_addr),
    .write_data   (ram_high_data)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 11'd0;

endmodule
