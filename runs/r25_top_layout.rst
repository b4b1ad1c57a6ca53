r25: release 2.3, the top laid out again
=========================================

Release 2.2's mend of the restart's bank left one core cycle open. A
restart whose pulse reaches ``epoch_control`` in the cycle of an epoch's
last round took the epoch as abandoned and toggled ``bank``, while that
round still went to the slices, which completed the epoch and reported it
done. The new epoch 0 then opened in the completed epoch's bank, replaced
its epoch record, and its first dump wrote over the sums while the packer
read them: a frame with epoch number 0 and mixed sums, with no flag set.
The restart branch of the epoch state now keeps the bank when
``issue && epoch_end``, as the boundary state already did (commit
81bc72f). The specification's Bank use and readout says that such a
restart comes between epochs.

The case ``restarts`` gains three restarts after its two of release 2.2: a
restart into F2, then restarts whose pulse meets the last round of an F2
epoch, the round that opens the next F2 epoch, and the last round of an F1
epoch. Their write times come from RTL simulations with a probe (case
notes and verification plan). On release 2.2's RTL and with
``tests/faults/restart_last_round.patch`` the case fails::

    BENCH FAIL at 427.017 us, ops.hex line 576: expected frame 5 (channel 0, epoch 1, 240 words) is missing, and the next status word (94a210f2815a0020) has lost clear

Layout and ECO lists
--------------------

The change moves the top's synthesized netlist (19,449 cells, 4,289
registers, against release 2.2's 19,469 and 4,289), so the top was laid out
again from the RTL with the settings of release 2.2; the slice is release
2.0's. A metal-only ECO on release 2.2's routed database was the other way
open: by a reading of release 2.2's synthesized netlist, an inverter and a
NOR gate of the spare cells in front of one input of the gate that decides
the bank's toggle would make the mend. That ECO was not made. The new layout
keeps the mend in ``rtl/`` with no patch for the base layers, and its ECO
lists were written from sign-off runs of the new layout in two passes;
release 2.2's clock lists name pins that the new layout has as well.

.. list-table::
   :header-rows: 1

   * - layout
     - ECO lists
     - what sign-off and the checks found
   * - 1 (commit 81bc72f)
     - release 2.2's four lists
     - the final stage stopped: ``FAIL eco_antenna: no instance
       max_cap12107``, a repair buffer of release 2.2's layout
   * - 2
     - release 2.2's clock and hold lists
     - sign-off passed but its record (setup +0.790 ns; hold in shift at
       the fast corner +0.005 ns, ``scan_in[1]`` into slice 0); flat hold in
       shift -0.018 ns at ``s_axil_wready`` and ``s_axil_bresp``, whose
       flop's clock arrives at 1.003 ns against the hand-off constraints'
       reference pin at 1.213 ns; F2 agreement 0.603 ns, ``clk_fab``
       insertion 2.648 ns; the strict antenna deck found no net over 200
       at either level
   * - 3 (commit f83d7cd)
     - the clock lists alone
     - shift hold -0.085 ns at ``u_sample_capture/sample_q[1]`` (four
       endpoints at the fast corner); flat shift hold -0.077 ns at the fast
       corner (ten endpoints) and -0.066 ns at the slow one
   * - 4 (commit 1fb0fb6)
     - the clock lists and a hold list of 21 endpoints written from
       layout 3's runs
     - sign-off passed but its record (setup +0.790 ns, hold +0.055 ns,
       faults 9 of 9); flat timing passed in every mode (shift fast hold
       +0.023 ns); every project check passed but the mode switch bench
       with delays (4.247 ns at the mux output)

The hold list of layout 4 was written by::

    python3 scripts/eco_endpoints.py --run build/signoff/cedrela_corr --mode shift \
      --corner fast_1p32V_m40C --corner typ_1p20V_25C --corner slow_1p08V_125C --below 0.05 \
      --setup-mode f1 --setup-mode f2 --flat build/verify/boundary/final/shift_flat.tsv \
      --flat-ports build/verify/timing/final/shift.log --commit f83d7cd \
      --output eco/cedrela_corr_hold_shift.txt

It names the four sample input registers, slice 0's two scan inputs, one
scan input in ``epoch_control`` and fourteen AXI4-Lite outputs. Flat timing
times the top's ports against the hand-off constraints, whose reference
pins lie at the mean clock arrival of the whole flat design, the slices'
flops included; in shift the outputs' flops on the ``clk_fab`` tree are
clocked about 0.2 ns before that mean. Two changes let the list hold them:

- ``eco_endpoints.py --flat-ports`` reads the ports under the bound from
  the flat timing check's logs;
- the flat timing check prints the twenty worst endpoints of each failing
  path group, where it printed three, so that the ports behind the sample
  input registers show.

::

    eco_clock: 1 delay cells in front of 1 clock pins, routed      (u_axil_regs/u_mode_sync/meta, dlygate4sd1_1)
    eco_clock: 1 delay cells in front of 1 clock pins, routed      (u_smp_test_mux/u_cell/A1, dlygate4sd3_1)
    eco_hold: 24 delay cells in front of 21 endpoints, routed
    PASS shift fast hold: worst 0.023 ns, total 0.000 ns, 0 failing endpoints
    PASS f2 core and fabric arrivals at crossing flops, u_epoch_control/mode$_DFFE_PP0P_/CLK (3.143 ns) and u_axil_regs/u_mode_sync/meta$_DFF_PP0_/CLK (2.539 ns), 0.603 ns, limit 0.8 ns
    PASS f2 clk_fab insertion, latest at u_fab_reset/meta$_DFF_PN0_/CLK, 2.648 ns, limit 2.7 ns
    antenna_check: 0 over 220, 0 between 200 and 220      (both levels, layout 2)

Layout 4's final DEF is ``d0c54b77515d70e7e99b0adacb6931b0``; the slice's
is ``814ed699a385ec1e1413f893f1bc944b`` (release 2.0's). Release 2.2's
antenna list (one diode) is not needed: no net of the new top reaches 200.

Not checked here
----------------

Layouts 2 and 4 were judged by whole sign-off runs of the top, after a run
of the slice on its rebuilt GDS, and by the project's checks; layout 3 by
``signoff run --only parasitics,slack`` and by flat timing, the boundary
check and the clock report. The strict antenna deck ran on layout 2, whose
base layers are layout 4's, before the hold cells. Run r26 builds both
levels from a clean checkout and runs every check on the result.
