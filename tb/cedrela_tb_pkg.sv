`ifndef CEDRELA_TB_PKG_SV
`define CEDRELA_TB_PKG_SV

package cedrela_tb_pkg;

  // STREAM GEOMETRY
  localparam int TAPS = 7;
  localparam int CHANNEL_WORDS = 2 * TAPS + 1;
  localparam int STATUS_SLOT = CHANNEL_WORDS - 1;
  localparam int LONGEST_FRAME = 32 * CHANNEL_WORDS;

  // END OF RUN
  // A bench that wraps this one counts itself in judges_pending and gives its
  // own verdict once program_judged is set, before BENCH PASS is printed.
  int unsigned judges_pending = 0;
  bit          program_judged = 0;
  bit          failed = 0;
  int          op_line = 0;              // ops.hex line being executed, for messages

  function automatic string now_text();
    return $sformatf("%.3f us", $realtime / 1000.0);
  endfunction

  // $finish lets the current time step run on, so callers return at once and
  // nothing prints a pass once this has been called.
  function automatic void bench_fail(string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL at %s, ops.hex line %0d: %s", now_text(), op_line, reason);
    $finish;
  endfunction

  `include "frame_checker.sv"

endpackage

`endif
