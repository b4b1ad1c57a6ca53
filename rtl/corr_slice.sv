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

  // LOCAL RESET
  // The reset is released again here, so that the top's reset reaches only
  // these two flops and every slice flop gets a whole cycle from them.
  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (scan_en),
    .rst_out_n (rst_n)
  );

  // SAMPLE INPUT REGISTERS
  logic       input_valid;
  logic [1:0] input_i;
  logic [1:0] input_q;
  logic [1:0] input_antenna;
  logic       input_blank;
  logic       input_double;
  logic       input_epoch_start;
  logic       input_block_end;
  logic       input_epoch_end;
  logic       input_bank;
  logic       input_mode;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    input_i <= sample_i;
    input_q <= sample_q;
    input_antenna <= sample_antenna;
    input_blank <= sample_blank;
    input_double <= sample_double;
    input_epoch_start <= sample_epoch_start;
    input_block_end <= sample_block_end;
    input_epoch_end <= sample_epoch_end;
    input_bank <= sample_bank;
    input_mode <= sample_mode;
  end

  // ROUND
  // A round is held while its slots are issued, one channel a cycle.
  logic       block_end_seen;       // the previous round closed a block
  logic       epoch_load;
  logic       block_load;
  logic       round_first;
  logic       round_epoch_first;    // round belongs to the first block of its epoch
  logic       round_contribute;
  logic       round_double;
  logic       round_epoch_start;
  logic       round_block_end;
  logic       round_epoch_end;
  logic       round_bank;
  logic       round_mode;
  logic [1:0] round_i;
  logic [1:0] round_q;
  logic [1:0] round_antenna;

  assign epoch_load = input_valid & input_epoch_start;
  assign block_load = input_valid & block_end_seen & ~input_epoch_start;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      block_end_seen <= 1'b0;
      round_epoch_first <= 1'b0;
      round_epoch_start <= 1'b0;
      round_mode <= MODE_F1;
    end else if (input_valid) begin
      block_end_seen <= input_block_end;
      round_epoch_start <= input_epoch_start;
      round_mode <= input_mode;
      if (input_epoch_start) begin
        round_epoch_first <= 1'b1;
      end else if (block_end_seen) begin
        round_epoch_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (input_valid) begin
      round_first <= input_epoch_start | block_end_seen;
      round_contribute <= ~input_blank & ~input_double;
      round_double <= input_double;
      round_block_end <= input_block_end;
      round_epoch_end <= input_epoch_end;
      round_bank <= input_bank;
      round_i <= input_i;
      round_q <= input_q;
      round_antenna <= input_antenna;
    end
  end

  // SLOT ISSUE
  logic       read_valid;
  logic [2:0] read_channel;
  logic       read_last;
  logic       epoch_window;

  assign read_last = (read_channel == ((round_mode == MODE_F2) ? 3'(CHANNELS_F2 - 1) : 3'(CHANNELS - 1)));
  assign epoch_window = epoch_load | (read_valid & round_epoch_start);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_channel <= '0;
    end else if (input_valid) begin
      read_valid <= 1'b1;
      read_channel <= '0;
    end else if (read_valid) begin
      read_valid <= ~read_last;
      read_channel <= read_channel + 3'd1;
    end
  end

  // SLOT PIPELINE
  // Every slot carries its round's tags, so a round finishes in the mode it
  // was issued in.
  logic       add_valid;
  logic       step_valid;
  logic       write_valid;
  logic [2:0] add_channel;
  logic [2:0] step_channel;
  logic [2:0] write_channel;
  logic       add_first;
  logic       step_first;
  logic       add_contribute;
  logic       step_contribute;
  logic [8:0] add_tags;
  logic [8:0] step_tags;
  logic [8:0] write_tags;     // {mode, epoch end, epoch first, antenna, bank, last, block end, epoch start}

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      step_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
      step_valid <= add_valid;
      write_valid <= step_valid;
    end
  end

  // Stage registers load only for a valid slot and hold between rounds, so
  // every use of them below is qualified by the valid of its stage.
  always_ff @(posedge clk_core) begin
    if (read_valid) begin
      add_channel <= read_channel;
      add_first <= round_first;
      add_contribute <= round_contribute;
      add_tags <= {round_mode, round_epoch_end, round_epoch_first, round_antenna, round_bank, read_last, round_block_end, round_epoch_start};
    end
    if (add_valid) begin
      step_channel <= add_channel;
      step_first <= add_first;
      step_contribute <= add_contribute;
      step_tags <= add_tags;
    end
    if (step_valid) begin
      write_channel <= step_channel;
      write_tags <= step_tags;
    end
  end

  logic       write_epoch_start;
  logic       write_block_end;
  logic       write_last;
  logic       write_bank;
  logic [1:0] write_antenna;
  logic       write_epoch_first;
  logic       write_epoch_end;
  logic       write_mode;

  assign {write_mode, write_epoch_end, write_epoch_first, write_antenna, write_bank, write_last, write_block_end, write_epoch_start} = write_tags;

  // CHANNEL STATE
  logic [7:0]      epoch_enable;
  logic [31:0]     read_carrier_phase;
  logic [31:0]     read_carrier_frequency;
  logic [31:0]     read_code_phase;
  logic [30:0]     read_code_rate;
  logic [1:0]      read_subchip;
  logic [11:0]     read_chip;
  logic [11:0]     read_length_minus_one;
  logic            read_spacing;
  logic            read_boc;
  logic            read_enable;
  logic            read_priming;
  logic [TAPS-1:0] read_line;
  logic            read_buffer_select;
  logic            read_need_current;
  logic            read_need_next;
  logic [31:0]     write_carrier_phase;
  logic [31:0]     write_code_phase;
  logic [1:0]      write_subchip;
  logic [11:0]     write_chip;
  logic [TAPS-1:0] write_line;
  logic            write_buffer_select;
  logic            write_need_current;
  logic            write_need_next;
  logic            write_enable;
  logic            write_priming;
  logic            state_write;
  logic            sums_write;

  // A disabled channel writes its state back only at the boundary, where it
  // takes its staged values without stepping.
  assign state_write = write_valid & (write_enable | write_epoch_start);
  assign sums_write = write_valid & write_enable;

  channel_state u_channel_state (
    .clk                    (clk_core),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .cfg_valid              (cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_done               (cfg_done),
    .cfg_rdata              (cfg_rdata),
    .epoch_load             (epoch_load),
    .epoch_mode             (input_mode),
    .epoch_window           (epoch_window),
    .block_load             (block_load),
    .epoch_enable           (epoch_enable),
    .read_valid             (read_valid),
    .read_channel           (read_channel),
    .read_epoch_start       (round_epoch_start),
    .read_carrier_phase     (read_carrier_phase),
    .read_carrier_frequency (read_carrier_frequency),
    .read_code_phase        (read_code_phase),
    .read_code_rate         (read_code_rate),
    .read_subchip           (read_subchip),
    .read_chip              (read_chip),
    .read_length_minus_one  (read_length_minus_one),
    .read_spacing           (read_spacing),
    .read_boc               (read_boc),
    .read_enable            (read_enable),
    .read_priming           (read_priming),
    .read_line              (read_line),
    .read_buffer_select     (read_buffer_select),
    .read_need_current      (read_need_current),
    .read_need_next         (read_need_next),
    .write_valid            (state_write),
    .write_channel          (write_channel),
    .write_carrier_phase    (write_carrier_phase),
    .write_code_phase       (write_code_phase),
    .write_subchip          (write_subchip),
    .write_chip             (write_chip),
    .write_line             (write_line),
    .write_buffer_select    (write_buffer_select),
    .write_need_current     (write_need_current),
    .write_need_next        (write_need_next)
  );

  // NCO
  logic       fetch_valid;
  logic [6:0] fetch_word;
  logic       fetch_buffer;
  logic [4:0] add_chip_bit;
  logic       add_buffer_select;
  logic       step_tick;
  logic       step_advance;
  logic       step_crossing;
  logic       step_half_phase;
  logic       step_boc;
  logic       step_priming;

  nco_update u_nco_update (
    .clk                    (clk_core),
    .scan_en                (scan_en),
    .read_valid             (read_valid),
    .read_double            (round_double),
    .read_carrier_phase     (read_carrier_phase),
    .read_carrier_frequency (read_carrier_frequency),
    .read_code_phase        (read_code_phase),
    .read_code_rate         (read_code_rate),
    .read_subchip           (read_subchip),
    .read_chip              (read_chip),
    .read_length_minus_one  (read_length_minus_one),
    .read_spacing           (read_spacing),
    .read_boc               (read_boc),
    .read_enable            (read_enable),
    .read_priming           (read_priming),
    .read_buffer_select     (read_buffer_select),
    .read_need_current      (read_need_current),
    .read_need_next         (read_need_next),
    .add_valid              (add_valid),
    .fetch_valid            (fetch_valid),
    .fetch_word             (fetch_word),
    .fetch_buffer           (fetch_buffer),
    .add_chip_bit           (add_chip_bit),
    .add_buffer_select      (add_buffer_select),
    .step_valid             (step_valid),
    .step_tick              (step_tick),
    .step_advance           (step_advance),
    .step_crossing          (step_crossing),
    .step_half_phase        (step_half_phase),
    .step_boc               (step_boc),
    .step_priming           (step_priming),
    .write_carrier_phase    (write_carrier_phase),
    .write_code_phase       (write_code_phase),
    .write_subchip          (write_subchip),
    .write_chip             (write_chip),
    .write_buffer_select    (write_buffer_select),
    .write_need_current     (write_need_current),
    .write_need_next        (write_need_next),
    .write_enable           (write_enable),
    .write_priming          (write_priming)
  );

  // CODE MEMORY
  logic        candidate_stay;
  logic        candidate_step;
  logic        candidate_cross;
  logic [1:0]  code_ram_enable;
  logic [1:0]  code_ram_write;
  logic [8:0]  code_ram_addr [2];
  logic [31:0] code_ram_wdata;
  logic [31:0] code_ram_rdata [2];

  code_fetch u_code_fetch (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .code_valid        (code_valid),
    .code_write        (code_write),
    .code_addr         (code_addr),
    .code_wdata        (code_wdata),
    .code_done         (code_done),
    .code_rdata        (code_rdata),
    .fetch_valid       (fetch_valid),
    .fetch_channel     (add_channel),
    .fetch_word        (fetch_word),
    .fetch_buffer      (fetch_buffer),
    .add_channel       (add_channel),
    .add_chip_bit      (add_chip_bit),
    .add_buffer_select (add_buffer_select),
    .candidate_stay    (candidate_stay),
    .candidate_step    (candidate_step),
    .candidate_cross   (candidate_cross),
    .ram_enable        (code_ram_enable),
    .ram_write         (code_ram_write),
    .ram_addr          (code_ram_addr),
    .ram_wdata         (code_ram_wdata),
    .ram_rdata         (code_ram_rdata)
  );

  sram_1p_512x32 u_code_ram0 (
    .clk   (clk_core),
    .enable (code_ram_enable[0]),
    .write (code_ram_write[0]),
    .addr  (code_ram_addr[0]),
    .wdata (code_ram_wdata),
    .wmask ({32{1'b1}}),
    .rdata (code_ram_rdata[0])
  );

  sram_1p_512x32 u_code_ram1 (
    .clk   (clk_core),
    .enable (code_ram_enable[1]),
    .write (code_ram_write[1]),
    .addr  (code_ram_addr[1]),
    .wdata (code_ram_wdata),
    .wmask ({32{1'b1}}),
    .rdata (code_ram_rdata[1])
  );

  // TAP LINE AND CORRELATION
  logic [TAPS-1:0]   step_line;
  logic signed [4:0] term_i [TAPS];
  logic signed [4:0] term_q [TAPS];

  tap_line u_tap_line (
    .clk             (clk_core),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .add_valid       (add_valid),
    .candidate_stay  (candidate_stay),
    .candidate_step  (candidate_step),
    .candidate_cross (candidate_cross),
    .step_valid      (step_valid),
    .step_tick       (step_tick),
    .step_advance    (step_advance),
    .step_crossing   (step_crossing),
    .step_half_phase (step_half_phase),
    .step_boc        (step_boc),
    .step_priming    (step_priming),
    .step_line       (step_line),
    .write_line      (write_line)
  );

  correlator u_correlator (
    .clk             (clk_core),
    .read_valid      (read_valid),
    .read_i          (round_i),
    .read_q          (round_q),
    .read_sector     (read_carrier_phase[31:29]),
    .add_valid       (add_valid),
    .step_contribute (step_contribute),
    .step_line       (step_line),
    .term_i          (term_i),
    .term_q          (term_q)
  );

  // PARTIAL SUMS
  logic [2:0]                  dump_channel;
  logic [2:0]                  dump_tap;
  logic signed [PSUM_BITS-1:0] dump_sum_i;
  logic signed [PSUM_BITS-1:0] dump_sum_q;

  partial_sums u_partial_sums (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_channel    (step_channel),
    .step_first      (step_first),
    .term_i          (term_i),
    .term_q          (term_q),
    .write_valid     (sums_write),
    .write_channel   (write_channel),
    .write_block_end (write_block_end),
    .dump_channel    (dump_channel),
    .dump_tap        (dump_tap),
    .dump_sum_i      (dump_sum_i),
    .dump_sum_q      (dump_sum_q)
  );

  // DUMP
  logic        dump_read;
  logic [8:0]  dump_address;
  logic [31:0] acc_read_data;
  logic        acc_write_enable;
  logic [8:0]  acc_write_address;
  logic [31:0] acc_write_data;
  logic        flag_bank;
  logic [2:0]  flag_channel;
  logic [7:0]  flags;

  dump_engine u_dump_engine (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .event_valid       (write_valid),
    .event_channel     (write_channel),
    .event_dump        (write_enable & ~write_priming),
    .event_block_end   (write_block_end),
    .event_last        (write_last),
    .event_bank        (write_bank),
    .event_antenna     (write_antenna),
    .event_epoch_first (write_epoch_first),
    .event_epoch_end   (write_epoch_end),
    .event_mode        (write_mode),
    .epoch_load        (epoch_load),
    .epoch_bank        (input_bank),
    .epoch_enable      (epoch_enable),
    .dump_channel      (dump_channel),
    .dump_tap          (dump_tap),
    .dump_sum_i        (dump_sum_i),
    .dump_sum_q        (dump_sum_q),
    .dump_read         (dump_read),
    .dump_address      (dump_address),
    .read_data         (acc_read_data),
    .write_enable      (acc_write_enable),
    .write_address     (acc_write_address),
    .write_data        (acc_write_data),
    .flag_bank         (flag_bank),
    .flag_channel      (flag_channel),
    .flags             (flags),
    .status_epoch_done (status_epoch_done),
    .status_epoch_bank (status_epoch_bank)
  );

  // ACCUMULATOR
  logic        acc_ram_enable;
  logic [8:0]  acc_ram_addr;
  logic [31:0] acc_ram_rdata;

  acc_port u_acc_port (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .acc_valid    (acc_valid),
    .acc_addr     (acc_addr),
    .acc_rvalid   (acc_rvalid),
    .acc_rdata    (acc_rdata),
    .dump_read    (dump_read),
    .dump_address (dump_address),
    .flag_bank    (flag_bank),
    .flag_channel (flag_channel),
    .flags        (flags),
    .ram_enable   (acc_ram_enable),
    .ram_addr     (acc_ram_addr),
    .ram_rdata    (acc_ram_rdata),
    .read_data    (acc_read_data)
  );

  sram_2p_512x32 u_acc_ram (
    .read_clk     (clk_core),
    .read_enable  (acc_ram_enable),
    .read_addr    (acc_ram_addr),
    .read_data    (acc_ram_rdata),
    .write_clk    (clk_core),
    .write_enable (acc_write_enable),
    .write_addr   (acc_write_address),
    .write_data   (acc_write_data)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 2'b00;

endmodule
