r11: make signoff, whole, from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran twice from a fresh clone of the
repository into an empty build folder, on 8 threads a tool: it builds both
levels from the RTL, signs off the slice and then the top, writes the stage
views, runs the project's checks side by side (four at a time, each on up
to 4 threads) and writes the hand-off folder.

First whole run, commit 63df3f4
-------------------------------

46 minutes (2,761 s). Both sign-offs passed (SIGNOFF PASS), and the
layouts came out byte for byte as in the working build: the final DEF of
each level had the same checksum, so the stages repeat exactly with the
thread count pinned. The project's checks then failed the new boundary
check: with sign-off's parasitics by corner, the slices' views read up to
0.094 ns more hold slack at the slice inputs than the flat design, and
0.207 ns more setup slack on a slice output path (``u_slice3/code_rdata[7]``:
flat 0.319 ns, view 0.526 ns). Make stopped launching further checks after
that failure, so the mode switch bench with delays and the antenna check did
not run; make now runs every check even when one fails.

Two causes were found and mended before the second run:

- The slices' views were written from the nominal extraction at every
  corner, while sign-off extracts each corner with its own capacitance.
  They are now written from each corner's capacitance (12% above nominal at
  slow, 12% below at fast).
- With those views the top missed setup by 0.215 ns on
  ``u_slice0/cfg_rdata[0]`` to the register block: a single-strength repair
  buffer, placed next to the slice pin before the output repeaters went in,
  drove 221 fF across the north strip with 1.1 to 1.9 ns edges, which the
  flow's estimates had read 1.5 ns better. The repeaters now go in right
  after global placement, so the repairs size the wire behind them, and the
  top meets setup with sign-off's views.

Second whole run, commit 4420944
--------------------------------

81 minutes (4,881 s), the strict antenna check of the top's GDS (34
minutes in KLayout) the longest of the project's checks. Make ended with
status 1, because two of the project's checks fail; every other step
passed.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - sign-off of corr_slice
     - SIGNOFF PASS (28 checks; record written)
   * - sign-off of cedrela_corr
     - SIGNOFF PASS (29 checks; record written)
   * - scan shift
     - pass: 11 chains through all 29,756 scan flops; all 74 first stages on
       scan_clk have their scan enable high at every shift edge
   * - four-state reset check
     - pass: every control output known from 1.4 to 6 us, RTL and routed
       netlists
   * - reset pin endpoints
     - pass: 20 endpoints in f1 and in f2, 16 clears, 3 bypass inputs, 1
       first stage
   * - flat timing
     - pass in f1, f2 and shift at slow and fast: worst setup +0.381 ns (f1,
       slow), worst hold +0.040 ns (fast)
   * - boundary check
     - fail: up to 0.089 ns (hold, fast) and 0.104 ns (setup, slow) between
       flat and view at the slice pins, against 0.03 ns
   * - clock report
     - pass: core insertion 3.147 ns (f1) and 2.963 ns (f2), core skew
       0.640 ns, clk_fab insertion 2.503 ns, F2 agreement 0.469 ns, slice pin
       to sink 1.435 ns
   * - clock table
     - written for f1, f2 and shift at slow and fast (integration notes)
   * - partitions and channels
     - pass: slice utilization 51.9% at the floorplan, three plain channels
       of 20.16 um
   * - long run
     - pass: 100 mode changes at 500 ppm, sample FIFO high water 9
   * - mode switch bench, RTL and routed netlists without delays
     - pass: 18 switches, 8 within 2,935 core cycles, 9 frames, 4.250 ns
   * - mode switch bench with delays
     - fail: low time 4.160 ns (slow) and 4.217 ns (fast) in every F1 cycle
       from the first, before any switch; everything else as without delays
   * - strict antenna check
     - pass: 0 over 220 and none between 200 and 220, at both levels
   * - hand-off folder
     - written: each level's database, DEF, GDS, netlist, LEF and Liberty
       at three corners, sign-off's parasitics at three corners, and the
       constraints of f1, f2 and shift

Report lines::

    SIGNOFF PASS corr_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS f1 core skew, u_result_packer/acc_addr[25]$_DFF_PP0_/CLK to u_slice1/u_partial_sums/g_channel[7].finished_value_q[1][6]$_DFF_P_/CLK, 0.640 ns, limit 0.8 ns
    FAIL f1 fast hold: 171 pins under 0.5 ns, largest difference -0.089 ns at u_slice0/cfg_addr[3] (flat 0.429, view 0.518), worst flat 0.059, view 0.141, 171 pins over 0.030 ns
    FAIL switch_test: BENCH FAIL at 535.494 us, ops.hex line 316: 36752 of 99649 phases under 4.25 ns, the first: mux output low for 4.160 ns at 0.290 us

The two failing checks stay in ``signoff/pending`` with their figures and
causes. A third look at the boundary check, on the same layouts, timed f1
flat and through the views with the 5% derates set to 1.0 in both: the
largest difference fell from 0.089 ns to 0.051 ns (hold, fast corner,
``u_slice1/acc_valid``), and setup agreed within 0.03 ns. Part of the
difference therefore comes from how the derates reach the slice's inside
through its view; the rest is not yet explained.
