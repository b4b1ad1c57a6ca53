`include "cedrela_tb.sv"

// CLOCK PINS
// The RTL names the mux output net and the slice's port. A gate-level run
// defines both for its own netlist, where the mux output is the X pin of the
// test mux cell under an escaped name.
`ifndef MUX_CLOCK_PIN
`define MUX_CLOCK_PIN u_bench.dut.clk_core
`endif
`ifndef SLICE_CLOCK_PIN
`define SLICE_CLOCK_PIN u_bench.dut.u_slice0.clk_core
`endif

// Narrowest high and low time of a core clock pin, and its rise after clk_pll.
module clock_phases #(
  parameter string PLACE = "core clock"
) (
  input logic clk,
  input logic clk_pll,
  input bit   watching
);
  import cedrela_tb_pkg::*;

  realtime shortest = 4.25;              // both set by the bench before watching starts
  real     pll_period = 8.5;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime pll_rise = -1.0;
  realtime narrowest_high = -1.0;
  realtime narrowest_low = -1.0;
  realtime rise_delay = -1.0;            // latest rise after clk_pll
  realtime delay;
  int      short_phases = 0;             // high or low times under the shortest
  int      phases = 0;
  string   first_short = "";

  always @(posedge clk_pll) pll_rise = $realtime;

  always @(posedge clk) begin
    if (watching) begin
      if (last_fall >= 0) begin
        if (narrowest_low < 0 || $realtime - last_fall < narrowest_low) narrowest_low = $realtime - last_fall;
        phases++;
        if ($realtime - last_fall < shortest - 0.001) short_phase($sformatf("low for %.3f ns", $realtime - last_fall));
      end
      // Both sources rise on a clk_pll rise. Without delays that rise may be
      // seen after this one in the same time step, a whole period back.
      if (pll_rise >= 0) begin
        delay = $realtime - pll_rise;
        if (delay > pll_period - 0.001) delay = delay - pll_period;
        if (delay > rise_delay) rise_delay = delay;
      end
      last_rise = $realtime;
    end
  end

  always @(negedge clk) begin
    if (watching && last_rise >= 0) begin
      if (narrowest_high < 0 || $realtime - last_rise < narrowest_high) narrowest_high = $realtime - last_rise;
      phases++;
      if ($realtime - last_rise < shortest - 0.001) short_phase($sformatf("high for %.3f ns", $realtime - last_rise));
    end
    if (watching) last_fall = $realtime;
  end

  always @(clk) begin
    if (watching && $isunknown(clk)) bench_fail($sformatf("%s goes to %b", PLACE, clk));
  end

  // A short phase is counted, and the bench fails at its verdict, so that a
  // run with delays still reports the switches, the frames and the rest.
  function automatic void short_phase(string what);
    if (short_phases == 0) begin
      first_short = $sformatf("%s %s at %.3f us", PLACE, what, $realtime / 1000.0);
      $display("CLOCK SHORT %s", first_short);
    end
    short_phases++;
  endfunction

  function automatic string shortfall();
    if (short_phases == 0) return "";
    return $sformatf("%0d of %0d phases under %.2f ns, the first: %s", short_phases, phases, shortest, first_short);
  endfunction

  function automatic string summary();
    return $sformatf("%s: narrowest high %.3f ns, narrowest low %.3f ns, rising at most %.3f ns after clk_pll", PLACE,
                     narrowest_high, narrowest_low, rise_delay);
  endfunction

endmodule

module switch_tb;
  import cedrela_tb_pkg::*;

  localparam realtime SHORTEST_PHASE = 4.25;
  localparam int TOGGLES = 8;
  localparam longint WINDOW = 50000;     // core cycles that must hold TOGGLES switches

  cedrela_tb u_bench ();

  // CLOCK ALIGNMENT
  // The port budgets on clk_fab count from the mean arrival of its tree, and
  // the bench drives 1 ns after its own clk_fab rise. With delays that would
  // break hold at the interface registers, so +clock_advance_ns, the mean
  // arrival of the corner, drives the design's clk_pll and clk_fab pins that
  // much ahead of the bench's clocks. A delay of a period less the advance
  // does it, as both clocks are periodic. clk_smp keeps its pin reference.
  realtime advance = 0.0;
  logic    clk_pll_ahead = 0;
  logic    clk_fab_ahead = 0;

  initial begin
    void'($value$plusargs("clock_advance_ns=%f", advance));
    if (advance > 0.0) begin
      force u_bench.dut.clk_pll = clk_pll_ahead;
      force u_bench.dut.clk_fab = clk_fab_ahead;
      $display("note: clk_pll and clk_fab reach the design %.3f ns ahead of the bench's own", advance);
    end
  end

  always @(u_bench.clk_pll)
    if (advance > 0.0) clk_pll_ahead <= #(u_bench.u_clocks.period_ns - advance) u_bench.clk_pll;
  always @(u_bench.clk_fab)
    if (advance > 0.0) clk_fab_ahead <= #(2.0 * u_bench.u_clocks.period_ns - advance) u_bench.clk_fab;

  // CORE CLOCK AT THE MUX OUTPUT AND AT A SLICE
  logic clk_core;
  logic clk_slice;
  assign clk_core = `MUX_CLOCK_PIN;
  assign clk_slice = `SLICE_CLOCK_PIN;

  bit      watching = 0;
  longint  core_cycles = 0;
  int      regime = 0;                   // 1 F1, 2 F2, by the last period; 0 before the first
  realtime last_rise = -1.0;
  longint  toggle_cycle[$];
  bit      programmed = 1;               // no core reset yet, so a switch is the program's

  clock_phases #(.PLACE("mux output")) u_mux_phases (
    .clk      (clk_core),
    .clk_pll  (u_bench.dut.clk_pll),
    .watching (watching)
  );

  clock_phases #(.PLACE("slice clock pin")) u_slice_phases (
    .clk      (clk_slice),
    .clk_pll  (u_bench.dut.clk_pll),
    .watching (watching)
  );

  // TOGGLES
  // A core reset hands the mux back to clk_pll, and the restart after it
  // hands it to clk_fab again. Those handovers are no programmed switch, so
  // switches are counted only up to the first core reset.
  always @(negedge u_bench.rst_core_n) if (watching) programmed = 0;

  always @(posedge clk_core) begin
    if (watching) begin
      if (last_rise >= 0) classify($realtime - last_rise);
      last_rise = $realtime;
      core_cycles++;
    end
  end

  // A period near clk_pll's is F1 and one near clk_fab's is F2. Longer ones
  // are the stop during a handover and leave the regime as it was.
  function automatic void classify(realtime period);
    real pll = u_bench.u_clocks.period_ns;
    int  now = period < 1.5 * pll ? 1 : period < 3.0 * pll ? 2 : 0;
    if (now == 0) return;
    if (regime != 0 && now != regime && programmed) toggle_cycle.push_back(core_cycles);
    regime = now;
  endfunction

  // VERDICT
  initial begin
    longint best = -1;
    int     stream_toggles = 0;
    string  problem = "";

    judges_pending++;
    wait (u_bench.rst_core_n === 1'b1);
    u_mux_phases.shortest = SHORTEST_PHASE;
    u_slice_phases.shortest = SHORTEST_PHASE;
    u_mux_phases.pll_period = u_bench.u_clocks.period_ns;
    u_slice_phases.pll_period = u_bench.u_clocks.period_ns;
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
    $display("CLOCK %s", u_mux_phases.summary());
    $display("CLOCK %s", u_slice_phases.summary());
    $display("%0d core clock switches, closest %0d within %0d core cycles, %0d mode changes in the stream",
             toggle_cycle.size(), TOGGLES, best, stream_toggles);
    if (problem == "") problem = u_mux_phases.shortfall();
    if (problem == "") problem = u_slice_phases.shortfall();
    if (problem != "") begin
      bench_fail(problem);
    end else begin
      judges_pending--;
    end
  end

endmodule
