r16: a clock path of inverting stages in pairs, against the mux output's duty
================================================================================

The mode switch bench with the routed layouts' delays (``make
switch-test-netlist STAGE=final``) is the one project check that fails. Its
limit, 4.25 ns of high and of low time at the clock mux output, is exactly
half the F1 period, and the bench's source at ``clk_pll`` has exactly even
duty. A phase counts as short when it is more than 1 ps under 4.25 ns, so
the rise and fall delays of the whole path from the pin must agree within
1 ps at the slow and at the fast corner, at the mux output and (the bench
also watches it) at a slice clock pin. Two attempts came before this one
(run r15): a study of 24 cell choices for the merge and the test mux, and a
scratch layout of the best of them, which brought the shortest phase from
4.167 to 4.227 ns at slow and from 4.218 to 4.240 ns at fast.

Principle
---------

A non-inverting cell passes both edges of the clock through the same
output stage, so the difference between its pull-up and pull-down adds up
along the path; in the layout the OR merge and the test mux fall 74 and 58
ps later than they rise (``make duty-path``, r15). Two inverting stages in a
row pass each edge once as a rising and once as a falling output, so with
equal stages the differences cancel. This attempt builds the whole path in
that way, from the pin to the slice clock pin:

- two inverters after ``clk_pll`` (or the layout's two buffers, or none),
  which also clock the mux's five flops and the gate's latch;
- the clock gate as a latch (``sg13g2_dllrq_1``) and a NAND, whose output
  is the inverted gated clock, and a NAND merge of the two inverted gated
  clocks;
- the test mux as two NANDs, one for the mission clock and one for the
  output;
- two inverters or none between the mux output and the three root buffers;
- the slice branch of the core tree (root, repeater, split, driver) as
  buffers or as inverters.

Each NAND comes in two sizes, which gives 480 variants. The nets carry the
wire capacitance of the layout's nets from sign-off's slow extraction in
r15: 0.0168 pF on the mux output net, 0.1185, 0.0689 and 0.1315 pF on the
slice branch's root, trunk and split nets, and 0.0036 pF plus the slice
pin's 0.030 pF (slice view) at the end.

Run
---

``make duty-study`` at commit 55ab9fb (the new family in
``scripts/duty_study.py``, timed by ``scripts/duty_study.tcl`` on the
Liberty models of the slow and fast corners, 0.1 ns input slew). The 24
variants of the first study give the figures of r15 unchanged. Summary
lines::

    pairs: 480 variants, 0 with every difference within 0.001 ns, 8 with the mux output's at both corners;

The best variants by their largest difference, fall less rise (ns):

.. list-table::
   :header-rows: 1

   * - pin stages; gate, merge, mission leg, mux; into the roots; slice branch
     - slow: mux output, slice pin
     - fast: mux output, slice pin
   * - ``inv_2``, ``inv_4``; ``nand2_1``, ``nand2_1``, ``nand2_2``,
       ``nand2_2``; ``inv_1``, ``inv_4``; ``buf_16``
     - -0.0039, +0.0041
     - -0.0020, +0.0036
   * - ``inv_4``, ``inv_4``; ``nand2_2``, ``nand2_1``, ``nand2_2``,
       ``nand2_2``; ``inv_1``, ``inv_4``; ``buf_16``
     - -0.0044, +0.0037
     - -0.0022, +0.0033
   * - none; four ``nand2_1``; ``inv_1``, ``inv_4``; ``buf_16``
     - -0.0046, +0.0046
     - -0.0040, +0.0020
   * - the r15 scratch layout's choice, for comparison: ``inv_2`` and
       ``nand2_2`` merge, ``mux2_1`` (first family, from a leaf buffer to
       the first root buffer)
     - +0.0002, -0.0101
     - -0.0038, -0.0085

Result
------

No variant brings both points within 1 ps at both corners, even on the
Liberty models with the layout's capacitances and without wire resistance.
The best leave 4 ps at the slow corner. The pairs do not cancel exactly
because the two stages of a pair see different input slews and loads: the
partner of the stage that drives the tree's heavy nets has a light one.
Where the mux output comes within 1 ps (8 variants), the path behind it to
the slice pin adds 8 to 28 ps of its own at the slow corner (4 to 11 ps at
fast), so the mux output and the slice pin are not both met by any choice
of cells; at the ten best the two points differ in sign at both corners.

The figures move with the layout: in r15 the chosen variant's mux output
went from +0.0002 ns in the first study to a 23 ps short high phase in the
layout, in part from the pin's two buffers, which this family now includes.
A variant that misses by 4 ps on the models gives no reason to expect the
layout within 1 ps, so none was laid out, and the clock path of the
released layouts stays as it is.

This is the third attempt at the mode switch bench with delays. The check
stays in ``signoff/pending`` with the best layout figure, 4.227 ns at slow
and 4.240 ns at fast (r15, scratch layout), against 4.167 and 4.218 ns for
the released layouts.

Not checked
-----------

- The study times Liberty models with lumped net capacitances; it does not
  include wire resistance, coupling or the slices' internal trees.
- No variant of this family was placed, routed or simulated with the
  switch bench.
