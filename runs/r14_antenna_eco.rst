r14: antenna ECO of the top and release 1.1
===========================================

The strict antenna check of the r13 layouts (``make antenna-check``, the
kit's deck with a diffusion counted only once a layer joins it) found six
nets of the top over 220 and two between 200 and 220. Sign-off's own antenna
check passed both levels. All eight nets cross the slice edge:

- four slice outputs (``code_rdata`` and ``cfg_rdata`` bits) into buffers
  that the global route's repair put in after the slice diodes had been
  placed, so no diode stood on their nets; the slice's driver joins its pin
  only on Metal4, and the top's Metal2 and Metal3 reached the gate first
  (ratios 1,356.5, 727.1, 305.8 and 267.4);
- three slice inputs (``acc_addr`` bits), whose gate inside the slice saw the
  slice's own Metal2 and the top's wire before any diffusion (245.5, 224.5
  and 201.4), and one more buffer at 204.5.

Cells and wires of the sign-off's layout stayed as they were. The final
stage now runs ``flow/common/eco_antenna.tcl`` after the hold ECO: a diode
beside each pin of ``eco/cedrela_corr_antenna.txt``, standing cells locked,
and only those nets routed again.

.. list-table::
   :header-rows: 1

   * - pass
     - diodes
     - strict check, over 220
     - between 200 and 220
   * - none (r13)
     - 0
     - 6
     - 2
   * - eight pins
     - 8
     - 2: ``max_cap12959`` 673.4, ``u_slice1/input5421`` 221.4
     - 0
   * - seven pins, ``u_slice1/acc_addr[3]`` left out
     - 7
     - 1: ``max_cap12959`` 673.4
     - 1: ``u_slice1/input5421`` 201.4
   * - seven pins, a cell's diode in the row above, pin over pin
     - 7
     - 0
     - 1: ``u_slice1/input5421`` 201.4

In the second pass the diode of ``max_cap12959`` stood beside the buffer,
but the router joined it through a short Metal3 bridge, so at Metal2 the
gate still saw the 61 um Metal2 wire from the slice pin alone. A cell's
diode now goes into the row above the cell with its pin in the column of
the gate's pin, and the router joined every such diode on Metal2. The diode
of ``u_slice1/acc_addr[3]`` could stand no nearer than the north strip,
120 um from the pin, and its wire raised the ratio; it was taken off the
list, and its net stands at 201.4, under the check's 220.

Release 1.1
-----------

``signoff run --release`` passed on ``corr_slice`` (30 checks) and then on
``cedrela_corr`` (31 checks, the lock and the record among them) at commit
0d79b0f, with the second pass's diodes. After the third pass both ran
again at commit 232a8e8: the slice's release passed again (30 checks), and so did the top's (31
checks, setup +0.090 ns at f1 slow, hold +0.050 ns at shift fast). A first top run at 232a8e8 was
stopped in DRC, because the slice's final stage had run again (its inputs
had gained the antenna script) and written a GDS that differed from the
signed-off one by its time stamp alone; sign-off then read the slice flat,
with the SRAMs' insides, where the kit's own cells have off-grid Metal1
pins. The project's checks below ran on the layouts of 232a8e8, with the
parasitics of the first top run there (the same extraction).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, top: setup f1 slow / hold shift fast
     - +0.090 / +0.050 ns (r13: +0.085 / +0.050 ns)
   * - sign-off, slice: setup f1 slow / hold fast
     - +0.658 / +0.016 ns, the layout of r13
   * - flat timing, worst setup / hold
     - +0.088 / +0.016 ns
   * - boundary check
     - pass, within 0.022 ns (``r14_boundary_table``)
   * - clock report
     - pass: core skew 0.750 ns in f1, f2 and shift, core insertion
       3.360 ns, clk_fab 2.571 ns, F2 agreement 0.698 ns
       (``r14_clock_table``)
   * - scan shift, reset check, reset paths, partitions and channels, long
       run, switch bench on the RTL and on the routed netlists without delays
     - pass
   * - switch bench with delays
     - fail: narrowest low 4.167 ns (slow), 4.218 ns (fast)
   * - strict antenna check
     - pass: none over 220 at the top, one between 200 and 220; none over
       200 in the slice (r13)

Report lines::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cedrela_corr: 31 passed; not applicable: frozen, rebuilt, faults
    PASS no antenna ratio over 220 in cedrela_corr
    antenna_check: 0 over 220, 1 between 200 and 220

The worst paths of the release runs at 232a8e8 are in ``r14_worst_paths``. ``make
signoff`` was not run whole again after the ECO; its stages before the
final one are those of r13, whose layouts it reproduced byte for byte.
