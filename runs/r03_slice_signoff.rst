r03: the slice routed, to GDS and signed off
============================================

Layout scripts of commit 7f318a9, RTL of commit 155d7f4 (the slice's RTL
has not changed since). The slice was taken through its clock tree, routing,
antenna repair (112 nets, cured by 105 jumpers and 15 diodes), fill and GDS.
Its timing views were written one corner a session, and
``signoff run signoff/corr_slice.toml -j 8 --record`` ran on the result.

The first sign-off of this layout failed one check::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The scan stitch had connected each scan output straight to the last flop of
its chain. It now drives each scan output through a buffer at the pin, at
both levels. The next run gave SIGNOFF PASS, with every check passing or not
applicable (frozen, rebuilt, levels and faults have nothing to judge at this
level). DRC (14 minutes) and the mutants (13 minutes) were the longest
checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner: f1, f2, shift
     - +1.147, +9.397, +16.606 ns
   * - hold slack, fast corner: f1, f2, shift
     - +0.056, +0.056, +0.056 ns
   * - clock pin to sinks, slow corner (budget 2.0 ns)
     - 1.536 ns, skew 0.135 ns
   * - utilization, cells, taps and macros over the core
     - 53.6% (51.9% at the floorplan)
   * - placed cells, synthesized cells
     - 20,016, 14,492
   * - router violations, DRC markers
     - 0, 0
   * - static IR drop, fed at the TopMetal1 pins
     - 0.026%
   * - power at the workload
     - 13.7 mW
   * - lines, branches covered; mutants caught (all, control)
     - 97.4%, 97.7%; 100%, 85%

Lines from the report::

    setup/f1/slow_1p08V_125C  1.1467 ns (at least 0), u_nco_update/add_code_step[0]$_SDFF_PP0_/Q to u_nco_update/step_tick$_DFF_P_/D
    recovery/f1/slow_1p08V_125C  2.1364 ns (at least 0), rst_core_n to u_reset_sync/meta$_DFF_PN0_/RESET_B
    output_setup/f1/slow_1p08V_125C  1.5459 ns (at least 0), u_code_fetch/code_rdata[2]$_DFFE_PP0P_/Q to code_rdata[2]

The slice's own clock tree holds its 2.0 ns budget with 0.46 ns to spare,
so the top's tree can be balanced to the slice clock pins. Utilization
rises from 51.9% to 53.6% with the clock tree (about 1,100 buffers) and
repair; the 52% of the plan is taken at the floorplan, where the floorplan
check holds it within one point.

The IR figure is fed at every TopMetal1 pin of the slice, which the top's
TopMetal2 grid reaches, so it is the slice's own share only. The top's run
gives the drop from the top's feed points.
