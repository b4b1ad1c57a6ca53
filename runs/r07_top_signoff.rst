r07: the top routed and signed off, open on one hold path
=========================================================

Layout scripts of commit 7f318a9, RTL of commit cab07bd. ``signoff run
signoff/cedrela_corr.toml -j 8 --record`` on the routed top, after the slice's
own run (r03) gave SIGNOFF PASS.

An earlier pass of the top failed structure, crossings, electrical, equiv
and rtl, with these causes and fixes:

- structure: ``s_axil_arprot`` and ``s_axil_awprot`` unread, which the
  interface note allows (an [[allow]] entry with its reason); and
  ``scan_in[8]``: the stitch had put the core flops in chain 9 too, because
  before the tree clk_fab reaches their clock pins. Each flop now joins the
  chain of the first clock that reaches it.
- crossings: the top had no [[crossing]] entries; it now has five, for the
  synchronizers, the reset pins, the handshake words and the FIFO entries.
- electrical: one slew (2.905 ns against 2.507) and one load (303 fF against
  300) on unbuffered wires across the slice row, cured by slew and load
  margins of 20% in repair; ``scan_in[0]`` and ``scan_in[1]`` straight into a
  slice, now buffered by the stitch.
- equiv and rtl: the slices' scan inputs differ from the RTL's ties, now held
  at 0 under [[inserted]].

The run on the final layout passed 24 checks, among them bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, placement, grid, routing,
antenna, electrical, clocks, sdc, constrained and exceptions. Power, IR, DRC,
LVS and levels could not run, because the slice's report had been emptied
by an interrupted run, so they were run again with ``--only`` once the slice
had passed again, and all five passed: static IR drop 0.11% (VDD) over the
44 TopMetal2 pin shapes, power 77.5 mW with each slice at its own run's
13.7 mW, DRC and LVS clean, and levels.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, f1
     - +0.192 ns
     - +3.396 ns
     - +4.670 ns
   * - setup slack, f2
     - +4.509 ns
     - +5.825 ns
     - +6.541 ns
   * - setup slack, shift
     - +0.397 ns
     - +3.340 ns
     - +5.045 ns
   * - hold slack, f1
     - +0.401 ns
     - +0.230 ns
     - -0.021 ns
   * - hold slack, f2
     - +0.401 ns
     - +0.230 ns
     - +0.077 ns
   * - hold slack, shift
     - +0.217 ns
     - +0.105 ns
     - +0.046 ns

Other figures: 29,012 placed cells of the top's own, 20,950 synthesized,
87.1% of the core under cells, SRAMs and slices, die 3,829.92 x 2,211.30 um,
router violations 0, port skew 0.300 ns.

The one miss, listed in ``signoff/pending``::

    hold/f1/fast_1p32V_m40C fail -0.021381 ns (at least 0), u_command_handshake/request_data[4]$_DFFE_PP_/Q to u_core_regs/ctrl_epoch_blocks[4]$_DFFE_PP0P_/D; 1 of 9070 endpoints miss, by 0.02138 ns in all

The flow's hold repair kept 0.15 ns on its own parasitics, and sign-off's
minimum-RC extraction takes 0.17 ns more off this path, which runs from a
fabric flop to a core flop across the north strip. A delay cell on that net
by an ECO on the routed top is the fix, not yet made.
