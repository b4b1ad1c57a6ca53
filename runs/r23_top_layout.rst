r23: release 2.2, the top laid out again
=========================================

Release 2.2 changes the top's RTL in three places that release 2.1 had
laid out, so its top is laid out again from the RTL, with release 2.1's
function now in ``rtl/``. The slice is release 2.0's. Spare cells could not
have made the phase estimator's scaling, which is a shifter of two 19-bit
words and a count of leading sign bits (351 more synthesized cells than
release 2.1's patched RTL).

Causes and mends
----------------

- **Restart.** ``epoch_control`` opened epoch 0 in bank 0 after every
  restart (``next_bank = waiting ? 1'b0 : ~bank``), also while bank 0 still
  held the last epoch, whose last block was being dumped or whose frame was
  being packed. The packer took that opening for the deadline of epoch n +
  2 and dropped the frame (lost flag, overrun) or cut it inside a channel.
  Epochs now take the banks in turn: the bank resets to 1, so that epoch 0
  after a core reset takes bank 0, and a restart that abandons an epoch in
  progress hands its bank back.
- **Deadline.** At the deadline in ``COMMIT`` the packer closed the frame
  after part of a channel. It now commits the rest of the channel and
  closes the frame after it. A deadline in ``CHECK`` names the first
  channel left out in the overrun word.
- **Phase.** For small prompt sums, ``x >>> i`` and ``y >>> i`` reached 0 or
  -1 within a few iterations, and the remaining angles added up to a bias
  (805 for 8 + 0j, 4,352 at magnitude 4). Both parts are now multiplied by
  2^s, the largest power up to 2^16 that keeps them in 19 bits, as the entry
  is taken. The worst error against the exact angle is 4 over every entry
  up to magnitude 300 and over 200,000 random entries.

Each mend has a fault in ``tests/faults`` that puts the old RTL back and a
case that fails on it (verification plan). On release 2.1's RTL:

::

    restarts:        BENCH FAIL ... status word 04da5604d2260004 has lost set, but expected frame 0 (channel 0, epoch 0, 120 words) follows the previous one
    saturation:      BENCH FAIL ... stream mismatch in expected frame 1 (epoch 0), word 14 = channel 7 status: offset1 33278/33170; ...
    deadline_commit: BENCH FAIL ... received frame of 116 words is closed by overrun inside a channel

The locked bench compared a frame that overrun closes only up to its
closing word, so the frame checker of the bench patch now also requires a
whole number of channels before that word.

Layout and ECO lists
--------------------

Synthesis gave 19,469 cells and 4,289 registers (release 2.1's patched
RTL 19,118 and 4,288). The flow ran through routing with the settings of
base 2. Release 2.0's ECO lists named cells of its own layout
(``max_cap13130``), so the final stage first ran without lists, and the
lists were written from sign-off runs of each layout in turn:

.. list-table::
   :header-rows: 1

   * - layout
     - ECO lists
     - what sign-off and the checks found
   * - 1 (commit b7af7c7)
     - none
     - setup +0.566 ns; hold in shift down to -0.224 ns, 17 to 21
       endpoints by corner; strict antenna deck: one net at 420.2 into
       ``max_cap12107``
   * - 2
     - the 27 shift endpoints under 0.05 ns, one diode
     - setup in f1 -0.240 ns at ``u_epoch_control/round_q[0]``: four delay
       cells took 0.996 ns at the slow corner, against 0.323 ns estimated
       at the fast one, on a path whose f1 setup had 0.712 ns
   * - 3
     - two ``dlygate4sd3_1`` on the sample tree's scan clock input, one
       diode
     - shift hold -0.575 ns at the sample input registers against the
       ports' budgets
   * - 4 (commit b1cf0f6)
     - one such cell, one diode
     - shift hold -0.058 ns at three sample input registers
   * - 5 (commit 5f36e19)
     - one cell, four sample input registers (5 cells), one diode
     - sign-off passes; flat hold in shift -0.018 ns at ``s_axil_wready``;
       F2 agreement 0.797 ns at the mode synchronizer
   * - 6 (commit fa274fb)
     - as 5, and a ``dlygate4sd3_1`` on the mode synchronizer's first
       stage clock
     - hold -0.137 ns at that stage's scan input in every mode;
       ``clk_fab`` insertion 2.892 ns against 2.7 ns
   * - 7 (commit 661af75)
     - as 5, a ``dlygate4sd1_1`` on that clock, and its scan input in the
       hold list (3 cells)
     - every sign-off item and project check passes but the mode switch
       bench with delays

The causes, in order:

- In shift the sample tree takes ``scan_clk`` about 1.1 ns before the core
  tree, whose padding balances F2 agreement. The sample FIFO's reads into
  the round registers of ``epoch_control`` then missed hold in shift, on
  paths whose f1 setup binds. ``eco_endpoints.py`` now leaves out an
  endpoint whose setup slack in f1 or f2 lies under 1 ns and names it, and
  the new clock ECO (``flow/common/eco_clock.tcl``) delays the sample tree
  in test mode alone, at the scan clock input of its test mux.
- The delayed sample tree made the hand-off constraints name a reference
  pin in it. ``write_mode_sdc.tcl`` had resolved them at the slow corner
  without wires, and the pin so chosen lay 0.14 ns after the mean at the
  fast corner, so flat hold failed at an output in shift. It now loads both
  corners and the layout's parasitics, as sign-off does, and the pin lies
  in the core tree.
- The mode synchronizer's first stage, in the north strip, took ``clk_fab``
  at 2.283 ns and the mode register in the south strip the core clock at
  3.081 ns. A ``dlygate4sd1_1`` in front of the stage's clock gives
  0.569 ns.
- ``eco_endpoints.py`` had listed a register endpoint by its data pin even
  where the path ended at the scan input.

::

    eco_clock: 1 delay cells in front of 1 clock pins, routed      (u_axil_regs/u_mode_sync/meta, dlygate4sd1_1)
    eco_clock: 1 delay cells in front of 1 clock pins, routed      (u_smp_test_mux/u_cell/A1, dlygate4sd3_1)
    eco_hold: 8 delay cells in front of 5 endpoints, routed
    eco_antenna: 1 diodes beside 1 pins, routed
    PASS f2 core and fabric arrivals at crossing flops, u_epoch_control/mode$_DFFE_PP0P_/CLK (3.081 ns) and u_axil_regs/u_mode_sync/meta$_DFF_PP0_/CLK (2.512 ns), 0.569 ns, limit 0.8 ns
    PASS f2 clk_fab insertion, latest at u_fab_reset/held$_DFF_PN0_/CLK, 2.646 ns, limit 2.7 ns
    PASS shift fast hold: worst 0.033 ns, total 0.000 ns, 0 failing endpoints

The final DEF of layout 7 is ``691901cce6411a798bd6070344e982a3``, the
slice's ``814ed699a385ec1e1413f893f1bc944b`` (release 2.0's).

.. image:: ../doc/images/r24/cedrela_corr_placement.png
   :width: 600

.. image:: ../doc/images/r24/cedrela_corr_clock.png
   :width: 600

.. image:: ../doc/images/r24/cedrela_corr_congestion.png
   :width: 600

The pictures (``make pictures``) are of run r24's build of layout 7: the
placed design, the final clock tree and the routing's congestion.

Not checked here
----------------

The layouts 1 to 6 were judged by sign-off runs with ``--only`` and by the
project checks named above, not by whole sign-off runs. Layout 5's whole
run failed ``drc``, ``lvs`` and ``levels`` only because the slice's GDS had
been written again after the slice's own run (the final stage's inputs
then included the new ECO script), so the top's run found no run of the
slice on that file and checked the slice's SRAMs flat. Run r24 builds both
levels once from a clean checkout.
