`ifndef CEDRELA_TB_SV
`define CEDRELA_TB_SV

`include "cedrela_tb_pkg.sv"
`include "tb_clocks.sv"
`include "tb_axil_master.sv"
`include "tb_front_end.sv"
`include "tb_dma_sink.sv"

module cedrela_tb;
  import cedrela_tb_pkg::*;

  // PINS
  logic        clk_pll;
  logic        clk_fab;
  logic        clk_smp;
  logic        scan_clk;
  logic        rst_fab_n = 0;
  logic        rst_core_n = 0;
  logic        rst_smp_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  logic [15:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        irq;

  logic [1:0]  smp_i;
  logic [1:0]  smp_q;
  logic [1:0]  ant_sel;

  // DESIGN
  cedrela_corr dut (
    .clk_pll        (clk_pll),
    .clk_fab        (clk_fab),
    .clk_smp        (clk_smp),
    .rst_fab_n      (rst_fab_n),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .irq            (irq),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .ant_sel        (ant_sel),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH PARTS
  tb_clocks u_clocks (
    .clk_pll  (clk_pll),
    .clk_fab  (clk_fab),
    .clk_smp  (clk_smp),
    .scan_clk (scan_clk)
  );

  tb_axil_master u_axil (
    .clk_fab (clk_fab),
    .awaddr  (s_axil_awaddr),
    .awprot  (s_axil_awprot),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arprot  (s_axil_arprot),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  tb_front_end u_front_end (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .ant_sel   (ant_sel),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  tb_dma_sink u_sink (
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .tdata     (m_axis_tdata),
    .tvalid    (m_axis_tvalid),
    .tlast     (m_axis_tlast),
    .tready    (m_axis_tready)
  );

  // CASE
  string       case_name;
  string       case_folder;
  logic [7:0]  op_kind[$];
  logic [31:0] op_a[$];
  logic [31:0] op_b[$];
  logic [31:0] op_c[$];
  int          op_index = -1;
  logic [31:0] irq_enable = '0;          // last IRQ_ENABLE written
  int          steady_cycles = -1;       // latency of the case's first steady code read

  // EXPECT.TXT
  int          min_cut_frames = 0;
  int          min_lost = 0;
  int          max_cut_frames = -1;
  int          max_lost = -1;
  int          toggles = 0;               // core clock switches the program makes
  int          core_resets = -1;
  int          core_pulses = 0;
  int          channels = -1;
  int          epochs = -1;
  int          tag_latency = -1;
  int          figure_first = -1;
  int          figure_last = -1;
  int          file_counts[string];      // frames, words, runs, samples as the generator wrote them
  int          optional_frames[$];
  real         watchdog_us = 1500.0;
  bit          watchdog_armed = 0;
  bit          test_mode_run = 0;        // end with the sequencer on scan_clk

  function automatic string op_text(int index);
    return $sformatf("op %02h %08h %08h %08h", op_kind[index], op_a[index], op_b[index], op_c[index]);
  endfunction

  function automatic string load_ops(string path);
    int          fd;
    logic [7:0]  kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;

    fd = $fopen(path, "r");
    if (fd == 0) return {"cannot read ", path};
    while ($fscanf(fd, "%h %h %h %h", kind, a, b, c) == 4) begin
      op_kind.push_back(kind);
      op_a.push_back(a);
      op_b.push_back(b);
      op_c.push_back(c);
    end
    $fclose(fd);
    if (op_kind.size() == 0) return {path, " holds no operation"};
    return "";
  endfunction

  // Plain "key value" lines. The file is optional.
  function automatic void load_expect(string path);
    int    fd;
    string line;
    string key;
    string value;

    fd = $fopen(path, "r");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %s", key, value) != 2) continue;
      case (key)
        "smp_ppm":        u_clocks.smp_ppm = value.atoreal();
        "tag_latency":    tag_latency = value.atoi();
        "min_cut_frames": min_cut_frames = value.atoi();
        "min_lost":       min_lost = value.atoi();
        "max_cut_frames": max_cut_frames = value.atoi();
        "max_lost":       max_lost = value.atoi();
        "toggles":        toggles = value.atoi();
        "core_resets":    core_resets = value.atoi();
        "channels":       channels = value.atoi();
        "epochs":         epochs = value.atoi();
        "epoch_blocks":   u_sink.frames.epoch_blocks = value.atoi();
        "max_us":         watchdog_us = value.atoreal();
        "test_mode":      test_mode_run = value.atoi() != 0;
        "status_only":    u_sink.frames.status_only = value.atoi() != 0;
        "deadline_cuts":  u_sink.frames.deadline_cuts = value.atoi() != 0;
        "figure_first_frame":     figure_first = value.atoi();
        "figure_last_frame":      figure_last = value.atoi();
        "figure_channel_samples": ;     // the frame pairs give their own
        "optional_frame":         optional_frames.push_back(value.atoi());
        "frames", "words", "runs", "samples": file_counts[key] = value.atoi();
        default:          $display("note: expect.txt key %s is not used by this bench", key);
      endcase
    end
    $fclose(fd);
  endfunction

  // The counts in expect.txt guard against a case folder written in part.
  function automatic string check_counts();
    int loaded[string];
    loaded["frames"] = u_sink.frames.frame_first.size();
    loaded["words"] = u_sink.frames.expected.size();
    loaded["runs"] = u_front_end.run_first.size();
    loaded["samples"] = u_front_end.sample.size();
    foreach (file_counts[key])
      if (file_counts[key] != loaded[key])
        return $sformatf("expect.txt gives %0d %s, the case files hold %0d", file_counts[key], key, loaded[key]);
    return "";
  endfunction

  // SAMPLE STATUS
  // High water, overflow and drops only grow until SMP_CLEAR or rst_smp_n,
  // and a sample that went through the FIFO since then makes the high water
  // at least 1. A read is judged only once the copy has caught up with the
  // last clear or reset, rst_fab_n included, after which the copy reads 0 for
  // a while. Samples count once the core has been out of reset that long.
  localparam realtime STATUS_SETTLE_NS = 2500.0;
  realtime     status_settled_at = 0.0;
  realtime     clear_settled_at = 0.0;
  realtime     core_settled_at = 0.0;
  realtime     status_flow_at = -1.0;    // first sample counted since the last clear
  bit          status_known = 0;
  logic [31:0] status_last;

  function automatic void status_restart(bit cleared);
    status_settled_at = $realtime + STATUS_SETTLE_NS;
    if (!cleared) return;
    clear_settled_at = status_settled_at;
    status_known = 0;
    status_flow_at = -1.0;
  endfunction

  always @(negedge clk_smp) begin
    if (status_flow_at < 0 && u_front_end.active_run >= 0 && u_front_end.presented >= 0 &&
        u_front_end.presented < u_front_end.run_length[u_front_end.active_run] && rst_smp_n && rst_core_n &&
        $realtime >= clear_settled_at && $realtime >= core_settled_at)
      status_flow_at = $realtime;
  end

  function automatic void check_status(logic [31:0] data);
    if ($realtime < status_settled_at) return;
    if (status_known && (data[6:0] < status_last[6:0] || data[8] < status_last[8] || data[31:16] < status_last[31:16]))
      bench_fail($sformatf("%s: SMP_STATUS %08h after %08h, with no clear or sample reset between", op_text(op_index), data,
                           status_last));
    if (data[6:0] > 7'd64)
      bench_fail($sformatf("%s: SMP_STATUS %08h gives a high water above 64", op_text(op_index), data));
    if (status_flow_at >= 0 && $realtime >= status_flow_at + STATUS_SETTLE_NS && data[6:0] == 7'd0)
      bench_fail($sformatf("%s: SMP_STATUS %08h, but samples went through the FIFO since %.3f us", op_text(op_index), data,
                           status_flow_at / 1000.0));
    status_last = data;
    status_known = 1;
  endfunction

  // REGISTER WRITES THAT THE BENCH FOLLOWS
  function automatic void follow_write(logic [15:0] address, logic [31:0] data);
    if (address == 16'h0010 && tag_latency < 0) u_front_end.latency_next = int'(data[7:4]);
    if (address == 16'h0008) irq_enable = data;
    if (address == 16'h0018 && data[0]) status_restart(1);
    if (address == 16'h0100) u_sink.frames.epoch_blocks = data[15:0] < 40 ? 40 : int'(data[15:0]);
  endfunction

  // STEADY CODE READS
  // The model flags code reads that lie well away from every fetch on their
  // SRAM. Nothing then holds them up, so all of them take the same time.
  function automatic void check_steady(int index);
    if (steady_cycles < 0) begin
      steady_cycles = u_axil.read_cycles;
    end else if (u_axil.read_cycles != steady_cycles) begin
      bench_fail($sformatf("%s: steady read answered %0d clk_fab cycles after its address, the first one after %0d",
                           op_text(index), u_axil.read_cycles, steady_cycles));
    end
  endfunction

  // RESETS
  function automatic void note_reset(int domain);
    string name = "rst_smp_n";
    if (domain == 0) name = "rst_fab_n";
    if (domain == 1) name = "rst_core_n";
    $display("note: %s pulsed at %s", name, now_text());
    case (domain)
      0: begin
        u_sink.frames.fab_reset();
        irq_enable = '0;
      end
      1: begin
        u_sink.frames.core_reset();
        core_pulses++;
      end
      default: u_front_end.cut_run();
    endcase
  endfunction

  task automatic pulse_reset(int domain, real hold_ns, real after_ps);
    @(posedge clk_fab);
    #(after_ps / 1000.0);
    note_reset(domain);
    case (domain)
      0: rst_fab_n = 0;
      1: rst_core_n = 0;
      2: rst_smp_n = 0;
      default: bench_fail($sformatf("%s: no reset domain %0d", op_text(op_index), domain));
    endcase
    #(hold_ns);
    case (domain)
      0: rst_fab_n = 1;
      1: rst_core_n = 1;
      default: rst_smp_n = 1;
    endcase
    if (domain == 1) core_settled_at = $realtime + STATUS_SETTLE_NS;
    else status_restart(domain == 2);
  endtask

  // A read accepted before rst_core_n must still be answered, with SLVERR.
  task automatic read_across_core_reset(logic [15:0] address, real hold_ns, int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    int          accepted = u_axil.reads_accepted;

    fork
      u_axil.read(address, data, response);
      begin
        wait (u_axil.reads_accepted > accepted);
        repeat (cycles) @(posedge clk_fab);
        #2.3;
        note_reset(1);
        rst_core_n = 0;
        #(hold_ns);
        rst_core_n = 1;
        core_settled_at = $realtime + STATUS_SETTLE_NS;
      end
    join
    if (response !== 2'b10)
      bench_fail($sformatf("%s: read of 0x%04h across a core reset answered %0d, expected SLVERR", op_text(op_index), address,
                           response));
  endtask

  // OPERATIONS
  task automatic run_op(int index, output bit last);
    logic [7:0]  kind = op_kind[index];
    logic [31:0] a = op_a[index];
    logic [31:0] b = op_b[index];
    logic [31:0] c = op_c[index];
    logic [31:0] data;
    logic [1:0]  response;

    last = 0;
    case (kind)
      8'h01: begin
        // C[8] gives a strobe in C[7:4]
        u_axil.write(a[15:0], b, c[8] ? c[7:4] : 4'hf, response);
        if (response !== c[1:0])
          bench_fail($sformatf("%s: write answered %0d, expected %0d", op_text(index), response, c[1:0]));
        if (response == 2'b00 && !c[8]) follow_write(a[15:0], b);
      end
      8'h02: begin
        u_axil.read(a[15:0], data, response);
        if (!c[5] && response !== c[1:0])
          bench_fail($sformatf("%s: read answered %0d, expected %0d", op_text(index), response, c[1:0]));
        if (!c[5] && !c[4] && data !== b)
          bench_fail($sformatf("%s: read returned %08h, expected %08h", op_text(index), data, b));
        if (a[15:0] == 16'h0014 && response == 2'b00) check_status(data);
        if (c[6]) check_steady(index);
        if (a[15:0] == 16'h0004 && response == 2'b00 && (data & irq_enable) != 0) begin
          // the bits stay set until written, so irq must be up a few cycles on
          repeat (3) @(negedge clk_fab);
          if (irq !== 1'b1)
            bench_fail($sformatf("%s: IRQ_STATUS %08h with IRQ_ENABLE %08h, but irq is low", op_text(index), data, irq_enable));
        end
      end
      8'h03: u_front_end.wait_sample(int'(a));
      8'h04: repeat (a) @(posedge clk_fab);
      8'h05: pulse_reset(int'(a), real'(b), real'(c));
      8'h06: u_sink.set_mode(int'(a), int'(b), c);
      8'h07: wait (u_sink.words_taken >= int'(a));
      8'h08: u_front_end.arm_next();
      8'h09: read_across_core_reset(a[15:0], real'(b), int'(c));
      8'h0f: begin
        realtime deadline = $realtime + real'(a) * 1000.0;
        while (!u_sink.frames.all_received() && $realtime < deadline) @(negedge clk_fab);
        last = 1;
      end
      default: bench_fail($sformatf("%s: unknown operation", op_text(index)));
    endcase
  endtask

  // TEST MODE
  // test_mode hands the sample domain to scan_clk. With the core held in
  // reset, so that no sample reaches it, a sequencer on one-block slots must
  // step ant_sel on scan_clk rises alone.
  task automatic check_test_mode();
    logic [1:0] response;
    logic [1:0] seen;
    int         changes = 0;
    int         waited = 0;

    rst_core_n = 0;
    u_axil.write(16'h0020, 32'h0000_0141, 4'hf, response);
    if (response == 2'b00) u_axil.write(16'h0024, 32'h0000_0142, 4'hf, response);
    if (response == 2'b00) u_axil.write(16'h0010, 32'h0000_0101, 4'hf, response);
    if (response != 2'b00) bench_fail($sformatf("test mode: schedule write answered %0d", response));
    while (ant_sel == 2'd0 && !failed) begin
      @(posedge clk_smp);
      if (++waited > 64) bench_fail("test mode: the sequencer did not start");
    end

    // Switch while both clocks are low, so that the switch makes no edge
    do @(negedge scan_clk); while (clk_smp !== 1'b0);
    test_mode = 1;
    seen = ant_sel;
    repeat (96) begin
      @(negedge scan_clk);
      if (ant_sel !== seen) bench_fail("test mode: ant_sel changed away from a scan_clk rise");
      @(posedge scan_clk);
      #5;
      if (ant_sel !== seen) changes++;
      seen = ant_sel;
    end
    do @(negedge scan_clk); while (clk_smp !== 1'b0);
    test_mode = 0;
    if (changes < 4) bench_fail($sformatf("test mode: ant_sel changed %0d times in 96 scan_clk cycles", changes));
    $display("note: test mode, ant_sel changed %0d times in 96 scan_clk cycles", changes);
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog_armed);
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog after %.0f us, at %s, %0d frames matched", watchdog_us,
                         op_index >= 0 ? op_text(op_index) : "start", u_sink.frames.matched));
  end

  // PROGRAM
  initial begin
    string error;
    string verdict;
    bit    last = 0;
    real   msps;

    if (!$value$plusargs("case=%s", case_name)) bench_fail("no +case=NAME given");
    case_folder = {"tests/cases/", case_name, "/"};
    load_expect({case_folder, "expect.txt"});
    error = load_ops({case_folder, "ops.hex"});
    if (error == "") error = u_front_end.load({case_folder, "samples.hex"});
    if (error == "") error = u_sink.frames.load({case_folder, "stream.hex"});
    if (error == "") error = check_counts();
    if (error != "") bench_fail(error);
    foreach (optional_frames[index]) begin
      if (optional_frames[index] >= u_sink.frames.frame_marked.size())
        bench_fail($sformatf("expect.txt names optional frame %0d of %0d", optional_frames[index], u_sink.frames.frame_marked.size()));
      else
        u_sink.frames.frame_marked[optional_frames[index]] = 1;
    end
    if (tag_latency >= 0) u_front_end.latency_next = tag_latency;
    watchdog_armed = 1;

    // start-up resets, released off the clock grid
    #265.1 rst_fab_n = 1;
    #18.2 rst_core_n = 1;
    #18.4 rst_smp_n = 1;
    status_restart(1);
    core_settled_at = status_settled_at;
    repeat (8) @(posedge clk_fab);
    u_sink.enabled = 1;
    u_front_end.enabled = 1;

    for (op_index = 0; op_index < op_kind.size() && !last && !failed; op_index++) begin
      op_line = op_index + 1;
      run_op(op_index, last);
    end
    while (failed) @(negedge clk_fab);

    $display("%0d frames matched (%0d cut, %0d skipped, %0d lost flags, %0d partial frames dropped), %0d words, %s",
             u_sink.frames.matched, u_sink.frames.cut_frames, u_sink.frames.skipped, u_sink.frames.lost_flags,
             u_sink.frames.dropped_partial, u_sink.frames.words_taken, now_text());
    verdict = u_sink.frames.verdict(min_cut_frames, min_lost);
    if (verdict == "" && channels >= 0 && u_sink.frames.most_channels != channels)
      verdict = $sformatf("the widest frame holds %0d channels, expected %0d", u_sink.frames.most_channels, channels);
    if (verdict == "" && max_cut_frames >= 0 && u_sink.frames.cut_frames > max_cut_frames)
      verdict = $sformatf("%0d cut frames, at most %0d expected", u_sink.frames.cut_frames, max_cut_frames);
    if (verdict == "" && max_lost >= 0 && u_sink.frames.lost_flags > max_lost)
      verdict = $sformatf("%0d lost flags, at most %0d expected", u_sink.frames.lost_flags, max_lost);
    if (verdict == "" && core_resets >= 0 && core_pulses != core_resets)
      verdict = $sformatf("the program pulsed rst_core_n %0d times, expect.txt gives %0d", core_pulses, core_resets);
    if (verdict != "") bench_fail(verdict);
    if (verdict == "" && test_mode_run) check_test_mode();
    while (failed) @(negedge clk_fab);
    if (epochs >= 0 && epochs != u_sink.frames.frame_first.size())
      $display("note: expect.txt gives %0d epochs, stream.hex holds %0d frames", epochs, u_sink.frames.frame_first.size());
    // Dropped samples make the channel-sample count of a status-only case meaningless
    msps = u_sink.frames.channel_msps(figure_first, figure_last);
    if (msps > 0 && !u_sink.frames.status_only) $display("FIGURE channel_msps %.3f", msps);

    program_judged = 1;
    while (judges_pending != 0 || failed) @(negedge clk_fab);
    $display("BENCH PASS");
    $finish;
  end

endmodule

`endif
