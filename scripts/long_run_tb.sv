`include "cedrela_tb.sv"

module long_run_tb;
  import cedrela_tb_pkg::*;

  localparam int SWITCHES = 100;         // mode changes that the stream must show
  localparam logic [15:0] SMP_STATUS = 16'h0014;

  // Catch-up rounds start above a level of four. Before a slot's blanks
  // drain them, a slot of 255 blocks at 500 ppm brings 2.04 extra samples,
  // and the one or two switches within it at most two each. Twice that sum is
  // allowed for the samples in flight.
  localparam int HIGH_WATER_LIMIT = 2 * (4 + 3 + 2 * 2);
  localparam real SAMPLE_PPM = 500.0;
  localparam int GROWTH = 2;             // samples a later window may exceed the earlier ones by

  cedrela_tb u_bench ();

  // SMP_STATUS AT THE PINS
  // Handshakes are stable at the falling edge of clk_fab, where the bench's
  // master also takes them.
  logic [31:0] status[$];
  bit          status_read = 0;

  always @(negedge u_bench.clk_fab) begin
    if (u_bench.s_axil_arvalid && u_bench.s_axil_arready) status_read = u_bench.s_axil_araddr == SMP_STATUS;
    if (u_bench.s_axil_rvalid && u_bench.s_axil_rready && status_read) begin
      status.push_back(u_bench.s_axil_rdata);
      status_read = 0;
    end
  end

  // VERDICT
  initial begin
    int    switches;
    int    early;
    int    late;
    string levels;
    string problem;

    switches = 0;
    early = 0;
    late = 0;
    levels = "";
    problem = "";
    judges_pending++;
    while (!program_judged) @(negedge u_bench.clk_fab);

    for (int frame = 1; frame < u_bench.u_sink.frames.frame_mode.size(); frame++)
      if (u_bench.u_sink.frames.frame_mode[frame] != u_bench.u_sink.frames.frame_mode[frame - 1]) switches++;
    if (switches < SWITCHES)
      problem = $sformatf("the stream shows %0d mode changes, at least %0d expected", switches, SWITCHES);
    if (problem == "" && u_bench.u_clocks.smp_ppm < SAMPLE_PPM)
      problem = $sformatf("the sample clock runs %.0f ppm fast, the run needs %.0f", u_bench.u_clocks.smp_ppm, SAMPLE_PPM);
    if (problem == "" && status.size() < 4)
      problem = $sformatf("%0d SMP_STATUS reads seen at the pins, at least 4 expected", status.size());

    // Each read ends a window that the following SMP_CLEAR starts again.
    foreach (status[index]) begin
      int high_water;
      high_water = int'(status[index][6:0]);
      levels = {levels, $sformatf(" %0d", high_water)};
      if (index < status.size() / 2)
        early = high_water > early ? high_water : early;
      else
        late = high_water > late ? high_water : late;
    end
    if (problem == "" && late > early + GROWTH)
      problem = $sformatf("the high water grows from %0d in the first half of the run to %0d in the second", early, late);
    foreach (status[index]) begin
      if (problem == "" && (status[index][8] || status[index][31:16] != 0))
        problem = $sformatf("SMP_STATUS read %0d is %08h: the sample FIFO dropped samples", index, status[index]);
      if (problem == "" && int'(status[index][6:0]) > HIGH_WATER_LIMIT)
        problem = $sformatf("SMP_STATUS read %0d shows a high water of %0d, limit %0d", index, status[index][6:0],
                            HIGH_WATER_LIMIT);
    end

    $display("LONG RUN %0d mode changes, smp_ppm %.0f, high water by window:%s", switches, u_bench.u_clocks.smp_ppm,
             levels);
    if (problem != "") begin
      bench_fail(problem);
    end else begin
      $display("LONG RUN sample FIFO bounded, high water %0d then %0d, limit %0d", early, late, HIGH_WATER_LIMIT);
      judges_pending--;
    end
  end

endmodule
