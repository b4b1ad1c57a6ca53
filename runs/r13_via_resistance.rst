r13: via resistance, slice antennas and the boundary check
==========================================================

The boundary check of r11 left the slices' views reading up to 0.089 ns
more hold and 0.104 ns more setup slack than the flat design at the slice
pins. One path was taken apart at the fast corner
(``u_core_regs/cfg_addr[3]`` to ``u_slice0/u_channel_state/request_channel[0]``),
flat on sign-off's extraction and through the view. The top's part of the
path was the same in both. Inside the slice the flat clock path took
0.638 ns from the slice pin to the flop, while the session that wrote the
view timed the same buffers at 0.545 ns. Stage by stage the cells agreed,
and the wires did not: sign-off's extraction gave a leaf clock net 992 ohm,
the flow's 414 ohm.

Cause
-----

The platform's RC script sets Via1 to Via4 at 2 ohm and TopVia1 and TopVia2
at 0.4 and 0.22 ohm. The technology LEF gives 20, 4.0 and 2.2 ohm, and
sign-off's extraction sets those values before it extracts. Every stage of
the flow, its own extraction at the end, the stage views of the project's
checks and the timing views read the platform's values, so clock trees and
long wires were timed faster than sign-off times them. Sign-off was never
wrong; the hold margins measured in r09 had absorbed the difference.

Fixes
-----

- ``flow/common/layer_rc.tcl`` sources the platform's script and then sets
  each via to the technology LEF's resistance. The flow reads it at every
  stage (LAYER_PARASITICS_FILE), and so do the stage views and the timing
  views. With it, a view session's extraction of the slice agrees with
  sign-off's to 0.2% on the clock net above.
- The timing views are written from that extraction, scaled to each
  corner's capacitance, and no longer from the flow's SPEF.
- Rebuilt with the corrected vias, the top had one net that sign-off's
  antenna check failed (``net4819``, Metal3 at ratio 362.6 on
  ``u_slice0/code_wdata[4]``) while the router's check passed it. The slice
  abstract states a pin's gate area for the layer on which the slice's own
  wiring reaches the gate (Metal5 here) together with that wiring's area;
  the router counts the gate only from that layer, while sign-off counts it
  on every layer against the top's wiring alone. The top now routes with a
  copy of the slice LEF whose pins state the gate as sign-off counts it.
  The LEF that sign-off and chip integration read is the one the tool
  wrote. A first copy, which kept the slice's inside wiring, left 66 nets
  that no diode at the top could mend; without it the router's repair
  ended with no violation.
- With the vias corrected the slices' sinks came out at 3.0 to 3.36 ns and
  core skew read 0.826 ns against 0.8. The fabric tree is now padded to a
  mean of 2.6 ns and the top's core flops to 3.05 ns, and the clock budget
  in the specification moved to a window of 2.6 to 3.4 ns. A target of
  3.0 ns gave the same layout as 2.9 ns, because one padding buffer moves
  the mean by about 0.15 ns.
- In shift, status registers of the register block missed hold by up to
  0.062 ns at the fast corner on paths from the status handshake, which
  cross between the core and fabric trees that both carry ``scan_clk`` in
  shift and so get no repair in the flow. The ECO list of shift was written
  again from a sign-off run of the layout without the ECO (22 endpoints),
  and once more from the layout with it, keeping the first entries and
  adding the endpoints under 0.05 ns (26 in all, 41 delay cells).

Results
-------

``make signoff SIGNOFF_ARGS=--record`` then ran whole from a clean clone
of commit 690d91e into an empty build folder, on 8 threads a tool. The final
DEF of each level had the same checksum as in the working build.

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (views from the flow's vias)
     - r13
   * - slice setup, f1 slow / hold, fast
     - +0.706 / +0.040 ns
     - +0.658 / +0.016 ns
   * - top setup, f1 slow / hold, fast (shift)
     - +0.438 / +0.075 ns
     - +0.085 / +0.050 ns
   * - flat timing, worst setup / hold
     - +0.381 / +0.040 ns
     - +0.084 / +0.016 ns
   * - boundary check, largest difference under 0.5 ns
     - 0.089 ns (hold), 0.104 ns (setup)
     - 0.022 ns (hold), 0.020 ns (setup)
   * - core skew, f1 / f2 / shift
     - 0.640 / 0.640 ns / not judged
     - 0.750 / 0.750 / 0.750 ns
   * - core insertion, clk_fab insertion, F2 agreement
     - 3.147, 2.503, 0.469 ns (flow's extraction)
     - 3.360, 2.571, 0.698 ns (sign-off's extraction)
   * - placed cells, slice / top
     - 19,949 / 28,886
     - 20,276 / 28,766
   * - static IR drop, slice / top
     - 0.032% / 0.083%
     - 0.026% / 0.116%
   * - power of the top, bench workload
     - 77.0 mW
     - 77.5 mW
   * - mutants caught, top (control)
     - 28 of 30 (20 of 20)
     - 29 of 30 (20 of 20)
   * - mode switch with delays, narrowest low (slow / fast)
     - 4.160 / 4.217 ns
     - 4.167 / 4.218 ns
   * - strict antenna check of the top, over 220
     - 0
     - 6 (and 2 between 200 and 220)

Report lines::

    SIGNOFF PASS corr_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS f1 core skew, u_phase_estimator/phase[3][1]$_DFFE_PP0P_/CLK to u_slice2/u_channel_state/g_applied[3].rate_value[28]$_DFF_P_/CLK, 0.750 ns, limit 0.8 ns
    PASS shift core skew, u_phase_estimator/phase[3][1]$_DFFE_PP0P_/CLK to u_slice2/u_channel_state/g_applied[3].rate_value[28]$_DFF_P_/CLK, 0.750 ns, limit 0.8 ns
    boundary_compare: flat and view slacks agree within 0.030 ns at every slice pin under 0.5 ns
    FAIL switch_test: BENCH FAIL at 535.494 us, ops.hex line 316: 36752 of 99649 phases under 4.25 ns, the first: mux output low for 4.167 ns at 0.290 us

Two project checks failed. The mode switch bench with delays stays in
``signoff/pending``. The strict antenna check found six nets of the top over
220 and two between 200 and 220, all across the slice edge (none in the
slice); run r14 mends them by an ECO. Every other check passed: scan shift
through the 11 chains, the reset check, the reset paths, flat timing, the
boundary check, the clock report and table, partitions and channels, the
long run (high water 9), and the switch bench on the RTL and on the routed
netlists without delays. The worst paths are in ``r13_worst_paths``, the
clock table in ``r13_clock_table`` and the boundary table in
``r13_boundary_table``; the pictures in ``doc/images`` are of these layouts.

The top's setup slack at the slow corner is +0.085 ns against +0.438 ns in
r11, on a path inside the register block (``slice_held[0]`` to
``answer_value[19]``). It passes with little room; the path was not taken
apart.

What was not done
-----------------

- The flow's hold margins (0.1 ns slice, 0.15 ns top) were measured with
  the old vias and were left as they were. With the flow now timing the
  vias as sign-off does, they are likely more than needed; they were not
  measured again.
- The old views' antenna statement was not checked against sign-off on the
  release layouts of r10, which passed sign-off's antenna check as they
  were.
