`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 11;
  localparam int WINDOW = 256;           // shifted bits compared at the end of each chain
  localparam realtime HALF_PERIOD = 20.0;

  // PINS
  logic              scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional clocks stay low, resets released, shift held on.
  cedrela_corr dut (
    .clk_pll        (1'b0),
    .clk_fab        (1'b0),
    .clk_smp        (1'b0),
    .rst_fab_n      (1'b1),
    .rst_core_n     (1'b1),
    .rst_smp_n      (1'b1),
    .s_axil_awaddr  (16'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .irq            (),
    .smp_i          (2'd0),
    .smp_q          (2'd0),
    .ant_sel        (),
    .scan_clk       (scan_clk),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SYNCHRONIZER FIRST STAGES
  // The scan test lists them; each must have its scan enable high at every
  // shift edge, so that it loads its scan input and never its data input.
  bit first_stage_seen[int];
  function automatic void first_stage_fault(int index);
    if (!first_stage_seen.exists(index)) $display("SCAN FIRST STAGE %0d scan enable not high", index);
    first_stage_seen[index] = 1;
  endfunction
`include "first_stages.svh"

  // SHIFT
  // Inputs change and outputs are taken at the falling edge, so out[n] is
  // the chain's last stage after n rising edges and equals in[n - length].
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= WINDOW) begin
      $display("SCAN ERROR no +cycles=N above %0d", WINDOW);
      $finish;
    end
    sent = new[cycles];
    seen = new[cycles];
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      #(HALF_PERIOD) scan_clk = 1;
      #(HALF_PERIOD) scan_clk = 0;
    end

    // LENGTHS
    // The first delay that matches the whole window is the chain's length;
    // random data leaves no other.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      length = -1;
      unknown = 0;
      for (int cycle = cycles - WINDOW; cycle < cycles; cycle++)
        if ($isunknown(seen[cycle][chain])) unknown++;
      for (int delay = 1; delay <= cycles - WINDOW && length < 0 && unknown == 0; delay++) begin
        bit match;
        match = 1;
        for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++)
          if (seen[cycle][chain] !== sent[cycle - delay][chain]) match = 0;
        if (match) length = delay;
      end
      if (length > 0)
        $display("SCAN CHAIN %0d LENGTH %0d", chain, length);
      else if (unknown > 0)
        $display("SCAN CHAIN %0d BROKEN %0d of the last %0d outputs unknown", chain, unknown, WINDOW);
      else
        $display("SCAN CHAIN %0d BROKEN output matches scan_in[%0d] at no delay up to %0d", chain, chain, cycles - WINDOW);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
