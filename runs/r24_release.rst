r24: release 2.2, sign-off from a clean checkout
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit 661af75 with an empty build folder, from 17:49. It built both
levels, the slice's final DEF equal to release 2.0's and the top's to the
last layout of r23, signed both off, ran the project's checks and wrote the
hand-off folder. Make ended with status 2, from the mode switch bench with
the routed delays alone (below).

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, md5
   * - ``corr_slice``
     - ``814ed699a385ec1e1413f893f1bc944b`` (release 2.0's)
   * - ``cedrela_corr``
     - ``691901cce6411a798bd6070344e982a3``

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
    PASS  faults       8 of 8 items passed
    PASS  goals        4 of 4 items passed
            note: placed_cells = 28407, with no bound

The run wrote the figures of both levels to ``runs/signoff.csv``; the
slice's rows are as before, the top's are new. The crossing check runs
with the reset pins' waivers that name their endpoints, four ``other``
entries listed with their reasons, and the mode synchronizer as a
``synchroniser`` entry.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r19, r21)
     - 2.2 (r24)
   * - setup, slow, f1 / f2 / shift (top)
     - +1.029 / +4.404 / +6.199 ns
     - +0.566 / +4.492 / +6.141 ns
   * - hold, fast, f1 / f2 / shift (top)
     - +0.099 / +0.099 / +0.070 ns
     - +0.108 / +0.108 / +0.057 ns
   * - flat timing, worst setup / hold
     - +0.830 / +0.012 ns
     - +0.584 / +0.033 ns
   * - core skew, all partitions
     - 0.640 ns
     - 0.739 ns
   * - ``clk_fab`` insertion
     - 2.659 ns
     - 2.646 ns
   * - F2 agreement at crossing flops
     - 0.590 ns
     - 0.569 ns
   * - scan flops, chains 8 / 9 / 10
     - 29,768; 2,252 / 1,050 / 966
     - 29,775; 2,253 / 1,056 / 966
   * - placed cells, top, with spares
     - 28,372
     - 28,407
   * - power on the workload, top with its slices
     - 50.808 mW
     - 50.542 mW
   * - static IR drop, top
     - 0.092%
     - 0.114%

The top's worst f1 setup path runs from a slice's ``cfg_rdata[0]`` into
``u_core_regs/answer_value[0]``. Flat timing now reads constraints whose
reference pins were chosen with both corners loaded (r23).

Project checks
--------------

Every project check passes but the mode switch bench with delays:

::

    scan_test: all 11 chains shift through all 29775 scan flops at stage final
    PASS all 75 synchronizer first stages load their scan input in shift
    flat_timing: f1 passes at stage final      (and f2, shift)
    boundary_compare: flat and view slacks agree within 0.030 ns at every slice pin under 0.5 ns
    PASS f2 core and fabric arrivals at crossing flops, ... 0.569 ns, limit 0.8 ns
    PASS switch_test: 9 core clock switches, closest 8 within 25592 core cycles, 8 mode changes in the stream
    FAIL switch_test: BENCH FAIL at 537.024 us, ops.hex line 352: 36764 of 99841 phases under 4.25 ns, the first: mux output low for 4.246 ns at 0.290 us
    FAIL switch_test: BENCH FAIL at 537.024 us, ops.hex line 352: 36774 of 99843 phases under 4.25 ns, the first: mux output high for 4.246 ns at 0.295 us
    PASS LONG RUN sample FIFO bounded, high water 9 then 9, limit 22
    spare_check: cedrela_corr passes with 372 spare cells and 124 ties in 31 groups
    antenna_check: 0 over 220, 1 between 200 and 220     (top; the slice 0 and 0)

The switch bench counts switches only up to the program's first core reset
(the locked bench as it now stands), so its figure is the closest eight of
the nine programmed switches, 25,592 core cycles, where the earlier figure
of 2,935 was made of the handovers of the core resets and restarts at the
end of the case. The figure is the same on the RTL and on the routed
netlists with and without delays. With delays the mux output's narrowest
phase is 4.246 ns at both corners (high at the fast corner, low at the slow
one) and the slice pin's 4.249 ns, so the 4.25 ns phase stays missed
(``signoff/pending``).

The packing margin (``make pack-margin``, in CI on the same RTL) is 1,282
of 2,493 core cycles.

Tables and pictures of this run: ``runs/r24_clock_table.rst``,
``runs/r24_boundary_table.rst``, ``doc/spare_cells.rst`` and
``doc/images/r24``.

Release runs
------------

``signoff run --release -j 8`` then ran on that build, first for the slice
and then for the top, each with its own ``--out`` folder. The record check
compared the main figures with ``runs/signoff.csv`` as the run above wrote
it:

::

    signoff run signoff/corr_slice.toml --release
    PASS  record       15 of 15 items passed
    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/cedrela_corr.toml --release
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cedrela_corr: 32 passed; not applicable: frozen, rebuilt

CI (``.ci/run`` on a clean clone of commit 137cb17, empty ``HOME``) passed
in 6 min 52 s.

Not done here
-------------

The mode switch bench with routed delays fails as listed.
