r15: make signoff after the antenna ECO, hold margins, duty and the packer deadline
===================================================================================

make signoff
------------

``make signoff SIGNOFF_ARGS=--record`` ran whole from a fresh clone of
commit 8eea872 into an empty build folder, on 8 threads a tool, with the
antenna ECO of r14 in the top's final stage. The layouts are those of
release 1.1: the commits between 232a8e8 and 8eea872 change documents
only.

It took 95 minutes (r13: 78), partly because a function-only sign-off run
and a mutants run of the new bench case shared the machine for the first
40 minutes. The final DEF of each level has the same checksum as in the
working build, so the layouts of release 1.1 were reproduced byte for byte.
make ended with status 2, for the mode switch bench with delays alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, slice
     - SIGNOFF PASS, 28 checks; setup f1 slow +0.658 ns, hold fast +0.016 ns
   * - sign-off, top
     - SIGNOFF PASS, 29 checks; setup f1 slow +0.090 ns, hold shift fast
       +0.050 ns
   * - static IR drop, power
     - slice 0.026%, top 0.116%; 77.5 mW (bench run workload, f1, typical)
   * - flat timing, every mode at slow and fast
     - pass, worst setup +0.088 ns (f1 slow), worst hold +0.016 ns (fast)
   * - boundary check
     - pass, flat and view within 0.022 ns at every slice pin under 0.5 ns
   * - clock report
     - pass: core skew 0.750 ns in f1, f2 and shift; core insertion 3.360,
       3.229 and 3.346 ns; clk_fab 2.571 ns; F2 agreement 0.698 ns
   * - scan shift, four-state reset check, reset paths, partitions and
       channels, long run (high water 9)
     - pass; 11 chains through 29,756 scan flops
   * - mode switch bench on the RTL and on the routed netlists without
       delays
     - pass
   * - mode switch bench with delays
     - fail: narrowest low 4.167 ns (slow), 4.218 ns (fast), as in r13 and
       r14
   * - strict antenna check
     - pass: slice none over 200; top none over 220, one between 200 and
       220

Report lines::

    SIGNOFF PASS corr_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    FAIL switch_test: BENCH FAIL at 535.494 us, ops.hex line 316: 36752 of 99649 phases under 4.25 ns, the first: mux output low for 4.167 ns at 0.290 us
    antenna_check: 0 over 220, 1 between 200 and 220
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:35:31

The recorded figures in ``runs/signoff.csv`` now come from this run, the
first recorded run on the layouts with the diodes (top setup
slack 0.0896 ns, cell area 497,024 um2).

Hold margins
------------

The flow's hold margins (0.1 ns in the slice, 0.15 ns in the top) were set
in r09 from the correlation between the flow's extraction and sign-off's,
before the vias were corrected in r13. ``scripts/endpoint_slacks.tcl``
timed every endpoint under 0.5 ns of hold slack at the fast corner again,
on the final layouts of commit 232a8e8, once on the flow's final
extraction and once on sign-off's fast extraction, and
``scripts/hold_correlation.py`` compared the endpoints under 0.3 ns
(``make hold-correlation``, which now writes these tables).

.. list-table::
   :header-rows: 1

   * - level, mode
     - endpoints
     - sign-off less flow: mean, 1st percentile, least
     - least sign-off slack in the sample
   * - corr_slice, f1
     - 9,403
     - -0.003, -0.017, -0.044 ns (``u_code_ram0`` data input)
     - 0.016 ns
   * - corr_slice, shift
     - 9,403
     - the same endpoints and figures as f1
     - 0.016 ns
   * - cedrela_corr, f1
     - 6,946
     - -0.004, -0.024, -0.061 ns (``u_result_ram_hi`` data input)
     - 0.084 ns
   * - cedrela_corr, shift
     - 6,862
     - -0.005, -0.024, -0.069 ns (``u_slice1/scan_in[0]``)
     - 0.057 ns

With the vias corrected, sign-off reads hold at most 0.044 ns (slice) and
0.069 ns (top) below the flow's extraction, against 0.043 and 0.077 ns in
r09. Both margins stay. The slice's least hold slack at sign-off
(+0.016 ns) lies on paths whose flow slack at the final extraction is
0.036 ns: the repair keeps 0.1 ns on the global route's estimates, and the
detailed route and extraction take the rest.

Duty of the mux output
----------------------

The mode switch bench with the layouts' delays still sees a low phase of
4.167 ns (slow) and 4.218 ns (fast) at the mux output, in every F1 cycle.
``make duty-path STAGE=final`` lists the arcs of the clk_pll path from the
bench's own delay files:

.. list-table::
   :header-rows: 1

   * - arc
     - slow: rise, fall (ns)
     - fast: rise, fall (ns)
   * - port wire and root buffer (``sg13g2_buf_8``)
     - 0.2395, 0.2255
     - 0.0976, 0.0925
   * - leaf buffer (``sg13g2_buf_1``) and its wires
     - 0.1699, 0.1610
     - 0.0735, 0.0706
   * - clock gate ``u_pll_gate`` (``sg13g2_lgcp_1``)
     - 0.1543, 0.1281
     - 0.0636, 0.0522
   * - merge ``u_merge`` (``sg13g2_or2_2``)
     - 0.1232, 0.1972
     - 0.0514, 0.0824
   * - test mux ``u_test_mux`` (``sg13g2_mux2_2``), three root buffers of
       the core tree as its load
     - 0.3060, 0.3641
     - 0.1308, 0.1521
   * - total
     - 0.9929, 1.0759 (fall 0.083 later)
     - 0.4169, 0.4498 (fall 0.033 later)

The fall is 0.083 ns later than the rise at the slow corner, which gives
high 4.333 ns and low 4.167 ns, as the bench measured. The OR gate and
the heavily loaded mux fall 0.132 ns later than they rise; the buffers and
the clock gate rise more slowly and take back 0.049 ns.

``make duty-study`` times the same path, from a leaf buffer to the first
root buffer's output, with other cells for the merge and the test mux
(24 variants, with the layout's wire load on the mux output). The best
variants:

.. list-table::
   :header-rows: 1

   * - merge, test mux, load
     - fall less rise, slow: mux output, root
     - fast: mux output, root
   * - ``or2_2``, ``mux2_2``, roots (the layout)
     - +0.109, +0.109 ns
     - +0.041, +0.041 ns
   * - ``inv_2`` and ``nand2_2``, ``mux2_1``, roots
     - +0.000, -0.010 ns
     - -0.004, -0.009 ns
   * - ``inv_2`` and ``nand2_2``, two ``nand2``, ``buf_4`` before the roots
     - +0.000, -0.015 ns
     - -0.000, -0.007 ns
   * - ``inv_1`` and ``nand2_1``, ``mux2_1``, roots
     - +0.006, -0.004 ns
     - -0.001, -0.006 ns

A NAND merge on inverted gated clocks cuts the mux path's difference from
0.1 ns to a few picoseconds, and the root buffer and the layout's own wires
add their own few picoseconds on top. No variant brings the rise and the
fall within the bench's 1 ps of each other at both corners, at the mux
output and at the slice clock pin, which the bench also holds to 4.25 ns.
A clock whose high and low phases must each be at least half its period
has to have equal rise and fall delays along its whole path. A variant
balanced at one corner drifts by a few picoseconds at the other, because
rise and fall scale differently between corners, so none of the 24 meets
the bench's limit at both.

The second variant of the table was then laid out in a scratch clone of
commit 397b704: in ``core_clock_mux`` each gated clock drives an
``sg13g2_inv_2``, ``u_merge`` is an ``sg13g2_nand2_2`` of the two inverted
clocks, and ``u_test_mux`` an ``sg13g2_mux2_1``. ``make all`` built both
levels; the antenna ECO list was left out, since its pins belong to the
released layout (the ECO stopped on its first pin, which no longer
existed). ``make switch-test-netlist STAGE=final PARASITICS=own`` ran the
bench on that layout with the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - layout
     - mux output, narrowest high / low, slow
     - fast
     - slice 0 clock pin, narrowest high / low, slow
     - fast
   * - released (OR merge, ``mux2_2``)
     - 4.333 / 4.167 ns
     - 4.282 / 4.218 ns
     - 4.334 / 4.166 ns
     - 4.286 / 4.214 ns
   * - NAND merge, ``mux2_1`` (scratch)
     - 4.227 / 4.273 ns
     - 4.240 / 4.260 ns
     - 4.217 / 4.283 ns
     - 4.239 / 4.261 ns

The shortest phase came from 83 ps under 4.25 ns to 23 ps, now in the high
phase. ``make duty-path`` on that layout shows the clock gate rising 30 ps
more slowly than it falls (26 ps in the released layout), the NAND merge
and the smaller mux falling only 17 and 12 ps later than they rise, and the
path's fall 19 ps ahead of its rise at the slow corner. The bench failed at both corners as before. A
third variant chosen to cancel these figures would be tuned to one layout's
loads and would drift with the next. The NAND merge was not taken into the
design: it still misses, and it would need a new layout of the top with a
new antenna ECO and a new release. The check stays in
``signoff/pending``.

Packer deadline
---------------

The last surviving mutant of the top (``outstanding[3] == 3'd0`` stuck at
1 in the packer's start condition) now fails the new bench case
``deadline`` (verification plan, "deadline"). Within the specification's
limits the packer never reaches its deadline; the case runs the sample
clock 16 times too fast and times a mode request so that slice 3 still has
reads in flight when the deadline comes. A function-only sign-off run at
commit ac56551 (``--only lock,design,bench,gatesim,coverage,mutants``):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 165 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  gatesim      20 of 20 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 796 s
   100 % (at least 85), 30 of 30 caught (5 others proved equivalent, 2 set aside)
   100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Line coverage is 98.32% (1,697 of 1,726) and branch coverage 98% (637 of
650). The case's timing comes from a simulation of the RTL, and it compares
only the frames' status fields; both limits are stated in the verification
plan.

Release 1.2
-----------

``signoff run --release`` then ran on ``corr_slice`` and on
``cedrela_corr`` in the working build, on the same layouts, at commit
1f79779 with the bench's deadline case. While they ran, the README, this
record, the review table and the wording of the pending row were being
edited; the commit after 1f79779 holds those edits and nothing else.
Continuous integration (``.ci/run`` from a clean clone of 1f79779 with an
empty environment) passed in 629 s beside the top's release run.

Report lines::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cedrela_corr: 31 passed; not applicable: frozen, rebuilt, faults

The slack, power and IR figures are those of the make signoff run above.
``make worst-paths`` on the two release runs gives the same tables as
``r14_worst_paths``, path for path.

Not checked
-----------

- The duty study uses the Liberty models with an estimated wire load and
  input slew; only one variant was laid out, and that layout was timed
  with the flow's extraction, not sign-off's, and was not signed off.
