`include "cedrela_tb.sv"

module switch_tb;
  import cedrela_tb_pkg::*;

  localparam realtime SHORTEST_PHASE = 4.25;
  localparam int TOGGLES = 8;
  localparam longint WINDOW = 50000;     // core cycles that must hold TOGGLES switches

  cedrela_tb u_bench ();

  // CORE CLOCK AT THE MUX OUTPUT
  // The mux output has no pin, so this extra bench reads it inside the design.
  logic clk_core;
  assign clk_core = u_bench.dut.clk_core;

  bit      watching = 0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  longint  core_cycles = 0;
  int      regime = 0;                   // 1 F1, 2 F2, by the last period; 0 before the first
  longint  toggle_cycle[$];

  // HIGH AND LOW TIMES
  always @(posedge clk_core) begin
    if (watching) begin
      if (last_fall >= 0 && $realtime - last_fall < SHORTEST_PHASE - 0.001)
        bench_fail($sformatf("core clock low for %.3f ns", $realtime - last_fall));
      if (last_rise >= 0) classify($realtime - last_rise);
      last_rise = $realtime;
      core_cycles++;
    end
  end

  always @(negedge clk_core) begin
    if (watching) begin
      if (last_rise >= 0 && $realtime - last_rise < SHORTEST_PHASE - 0.001)
        bench_fail($sformatf("core clock high for %.3f ns", $realtime - last_rise));
      last_fall = $realtime;
    end
  end

  // A period near clk_pll's is F1 and one near clk_fab's is F2. Longer ones
  // are the stop during a handover and leave the regime as it was.
  function automatic void classify(realtime period);
    real pll = u_bench.u_clocks.period_ns;
    int  now = period < 1.5 * pll ? 1 : period < 3.0 * pll ? 2 : 0;
    if (now == 0) return;
    if (regime != 0 && now != regime) toggle_cycle.push_back(core_cycles);
    regime = now;
  endfunction

  // VERDICT
  initial begin
    longint best = -1;
    int     stream_toggles = 0;
    string  problem = "";

    judges_pending++;
    wait (u_bench.rst_core_n === 1'b1);
    watching = 1;
    while (!program_judged) @(negedge u_bench.clk_fab);

    for (int first = 0; first + TOGGLES - 1 < toggle_cycle.size(); first++)
      if (best < 0 || toggle_cycle[first + TOGGLES - 1] - toggle_cycle[first] < best)
        best = toggle_cycle[first + TOGGLES - 1] - toggle_cycle[first];
    if (best < 0 || best > WINDOW)
      problem = $sformatf("%0d core clock switches in %0d core cycles, no %0d of them within %0d cycles", toggle_cycle.size(),
                          core_cycles, TOGGLES, WINDOW);
    if (problem == "" && toggle_cycle.size() < u_bench.toggles)
      problem = $sformatf("%0d core clock switches, the case makes at least %0d", toggle_cycle.size(), u_bench.toggles);

    // the stream must show the switches, with channels 4 to 7 back after each return to F1
    for (int frame = 1; frame < u_bench.u_sink.frames.frame_mode.size(); frame++) begin
      if (u_bench.u_sink.frames.frame_mode[frame] != u_bench.u_sink.frames.frame_mode[frame - 1]) stream_toggles++;
      if (problem == "" && u_bench.u_sink.frames.frame_mode[frame - 1] && !u_bench.u_sink.frames.frame_mode[frame] &&
          !u_bench.u_sink.frames.frame_upper[frame])
        problem = $sformatf("frame %0d, the first in F1 after F2, holds no channel 4 to 7 of a slice", frame);
    end
    if (problem == "" && stream_toggles < TOGGLES)
      problem = $sformatf("the stream shows %0d mode changes, at least %0d expected", stream_toggles, TOGGLES);
    if (problem == "" && u_bench.u_sink.frames.overrun_frames > 0)
      problem = $sformatf("%0d frames were cut by overrun", u_bench.u_sink.frames.overrun_frames);
    if (problem != "") begin
      bench_fail(problem);
    end else begin
      $display("%0d core clock switches, closest %0d within %0d core cycles, %0d mode changes in the stream",
               toggle_cycle.size(), TOGGLES, best, stream_toggles);
      judges_pending--;
    end
  end

endmodule
