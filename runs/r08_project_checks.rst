r08: the project's checks on the routed design
==============================================

``make clock-report flat-timing partition-check scan-test reset-check
STAGE=final`` on the routed slice and top of commit 7f318a9, and
``make long-run switch-test`` on the RTL. Each script reads the stage's
netlists and extracts its own parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift
     - pass
     - chains 0 to 7 shift through 3,186 flops each, 8 to 10 through 2,252,
       1,050 and 966; the lengths add up to the netlists' scan flops
   * - reset check, RTL and routed netlists
     - pass
     - every control output known from 1.4 to 6 us
   * - partitions and channels
     - pass
     - slice utilization 51.9% at the floorplan, three plain channels of
       20.16 um
   * - flat timing, f1 and f2
     - pass
     - f1 setup +0.624 ns slow, hold +0.006 ns fast; f2 setup +4.567 ns,
       hold +0.072 ns
   * - flat timing, shift
     - fail
     - hold -0.319 ns slow (71 endpoints), -0.209 ns fast (103)
   * - clock report, insertion
     - pass
     - core 3.133 ns (f1), 3.094 ns (f2) against 5.1; clk_fab 2.644 ns
       against 2.7; slice pin to sink 1.587 ns against 2.0
   * - clock report, core skew
     - fail
     - 1.046 ns (f1), 1.007 ns (f2) against 0.8
   * - clock report, F2 agreement at crossing flops
     - pass
     - 0.737 ns against 0.8
   * - long run
     - pass
     - high water 9 in every window
   * - mode switch bench
     - pass
     - 8 mode changes in the stream, no pulse below 4.25 ns

The clock report first failed the F2 agreement with 2.572 ns, between
``u_epoch_control/select_fab`` and ``u_clock_mux/fab_request_meta_fab``:
the clock mux's own request flops sit at the clock roots, ahead of both
trees, and now stay out of the pairing (commit 47493fd).

The core skew fails because the top's core flops arrive from 2.087 ns and
the slices' up to 3.133 ns. Each slice spans 2.243 to 3.133 ns in itself,
including its SRAM clock pins, which its tree clocks 0.37 to 0.74 ns ahead
of their output registers. A budget script used while building the trees
measured 0.674 ns for the flops with the flow's parasitics; it was removed
so that one script judges the clock targets, and the stricter figure
stands. The fix is a later top tree for the early top flops and less lead
for the slices' SRAM clocks.

The shift hold misses lie on scan paths that the top's sign-off times only
through the slices' views, where they pass. They need hold buffers on those
paths by an ECO on the routed top.
