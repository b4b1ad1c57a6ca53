r26: release 2.3, sign-off from a clean checkout
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit 1fb0fb6 with an empty build folder, from 23:01. It built both
levels, the slice's final DEF equal to release 2.0's and the top's to
layout 4 of r25, signed both off, ran the project's checks and wrote the
hand-off folder. Make ended with status 2, from the mode switch bench with
the routed delays alone (below). The run ended at 23:57.

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, md5
   * - ``corr_slice``
     - ``814ed699a385ec1e1413f893f1bc944b`` (release 2.0's)
   * - ``cedrela_corr``
     - ``d0c54b77515d70e7e99b0adacb6931b0``

Sign-off
--------

::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 31 passed; not applicable: frozen, rebuilt, record

    PASS  slack        66 of 66 items passed
    PASS  crossings    13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    PASS  faults       9 of 9 items passed
    PASS  goals        4 of 4 items passed
            note: placed_cells = 28396, with no bound

The run wrote the figures of both levels to ``runs/signoff.csv``; the
slice's rows are as before, the top's are new.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 (r24)
     - 2.3 (r26)
   * - setup, slow, f1 / f2 / shift (top)
     - +0.566 / +4.492 / +6.141 ns
     - +0.790 / +4.488 / +6.315 ns
   * - hold, fast, f1 / f2 / shift (top)
     - +0.108 / +0.108 / +0.057 ns
     - +0.055 / +0.055 / +0.055 ns
   * - flat timing, worst setup / hold
     - +0.584 / +0.033 ns
     - +0.781 / +0.023 ns
   * - core skew, all partitions
     - 0.739 ns
     - 0.732 ns
   * - ``clk_fab`` insertion
     - 2.646 ns
     - 2.648 ns
   * - F2 agreement at crossing flops
     - 0.569 ns
     - 0.603 ns
   * - scan flops, chains 8 / 9 / 10
     - 29,775; 2,253 / 1,056 / 966
     - 29,775; 2,253 / 1,056 / 966
   * - synthesized cells, top
     - 19,463
     - 19,443
   * - placed cells, top, with spares
     - 28,407
     - 28,396
   * - power on the workload, top with its slices
     - 50.542 mW
     - 50.823 mW
   * - static IR drop, top
     - 0.114%
     - 0.133%

Project checks
--------------

Every project check passes but the mode switch bench with delays:

::

    scan_test: all 11 chains shift through all 29775 scan flops at stage final
    PASS all 75 synchronizer first stages load their scan input in shift
    flat_timing: f1 passes at stage final      (and f2, shift)
    PASS shift fast hold: worst 0.023 ns, total 0.000 ns, 0 failing endpoints
    boundary_compare: flat and view slacks agree within 0.030 ns at every slice pin under 0.5 ns
    PASS f2 core and fabric arrivals at crossing flops, ... 0.603 ns, limit 0.8 ns
    PASS f2 clk_fab insertion, latest at u_fab_reset/meta$_DFF_PN0_/CLK, 2.648 ns, limit 2.7 ns
    PASS switch_test: 9 core clock switches, closest 8 within 25592 core cycles, 8 mode changes in the stream
    FAIL switch_test: BENCH FAIL at 537.024 us, ops.hex line 352: 36772 of 99841 phases under 4.25 ns, the first: mux output high for 4.247 ns at 0.294 us
    FAIL switch_test: BENCH FAIL at 537.024 us, ops.hex line 352: 36774 of 99843 phases under 4.25 ns, the first: mux output high for 4.247 ns at 0.295 us
    PASS LONG RUN sample FIFO bounded, high water 9 then 9, limit 22
    spare_check: cedrela_corr passes with 372 spare cells and 124 ties in 31 groups
    antenna_check: 0 over 220, 0 between 200 and 220     (each level)

With delays the mux output's narrowest phase is 4.247 ns (high) at both
corners, and the slice pin's 4.241 ns at the slow corner and 4.250 ns at
the fast one, so the 4.25 ns phase stays missed (``signoff/pending``).
Release 2.2 gave 4.246 ns and 4.249 ns (r24). The switch figure, 25,592
core cycles for the closest eight of the nine programmed switches, is the
same on the RTL and on the routed netlists with and without delays.

The strict antenna deck took 1,292 s on the top's GDS. The packing margin
(``make pack-margin`` on the same checkout) is 1,282 of 2,493 core cycles,
as in release 2.2.

Release
-------

On the build of this run, ``signoff run --release`` compared the figures
with ``runs/signoff.csv`` as the run had written it:

::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cedrela_corr: 32 passed; not applicable: frozen, rebuilt

Tables and pictures of this run: ``runs/r26_clock_table.rst``,
``runs/r26_boundary_table.rst``, ``doc/spare_cells.rst`` and
``doc/images/r26``.

.. image:: ../doc/images/r26/cedrela_corr_placement.png
   :width: 600

.. image:: ../doc/images/r26/cedrela_corr_clock.png
   :width: 600

.. image:: ../doc/images/r26/cedrela_corr_congestion.png
   :width: 600

The pictures (``make pictures``) show the placed top, its final clock tree
and the routing's congestion.
