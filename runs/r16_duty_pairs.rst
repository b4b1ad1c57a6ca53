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

Study result
------------

No variant brings both points within 1 ps at both corners, even on the
Liberty models with the layout's capacitances and without wire resistance.
The best leave 4 ps at the slow corner. The pairs do not cancel exactly
because the two stages of a pair see different input slews and loads: the
partner of the stage that drives the tree's heavy nets has a light one.
Where the mux output comes within 1 ps (8 variants), the path behind it to
the slice pin adds 8 to 28 ps of its own at the slow corner (4 to 11 ps at
fast), so the mux output and the slice pin are not both met by any choice
of cells; at the ten best the two points differ in sign at both corners.
A layout of the best shows how far the models are from the layout.

Layout of the best variant
--------------------------

The first variant of the table (the whole clock mux changed; the slice
branch stays in buffers) was laid out in a scratch build, as in r15:
a clone of commit e856826 with ``runs/r16_duty_pairs.patch`` applied (the
clock mux, the three mode constraints' clock source pin, the floorplan's
row of root cells, the clock structure's root, the bench's pin name, and
the antenna ECO list left out, since its nets are those of the released
layout), the released slice layout, the top flow from synthesis, and ``make
switch-test-netlist STAGE=final PARASITICS=own``. The netlist without
delays passed the bench (18 switches, 9 frames, no loss); the RTL bench
with the new mux passed too. With delays:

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
   * - NAND merge, ``mux2_1`` (r15 scratch)
     - 4.227 / 4.273 ns
     - 4.240 / 4.260 ns
     - 4.217 / 4.283 ns
     - 4.239 / 4.261 ns
   * - inverting pairs (this scratch)
     - 4.215 / 4.285 ns
     - 4.237 / 4.263 ns
     - 4.222 / 4.278 ns
     - 4.244 / 4.256 ns

``make duty-path`` (now following the edge through inverting cells) on the
scratch layout's delay files, slow corner, the port's rising edge against
its falling one at each pair:

.. list-table::
   :header-rows: 1

   * - pair
     - rising, falling edge (ns)
     - difference
   * - pin stages ``inv_2``, ``inv_4`` (with their wires)
     - 0.2247, 0.2057
     - 19 ps
   * - gate and merge, ``nand2_1``, ``nand2_1``
     - 0.2206, 0.2064
     - 14 ps
   * - mission leg and mux, ``nand2_2``, ``nand2_2``
     - 0.1225, 0.1217
     - 1 ps
   * - total to the mux output
     - 0.5678, 0.5338
     - 34 ps, the high phase 68 ps shorter than the low one

Only the last pair cancels. The second pin stage rises 18 ps more slowly
than it falls, with the mux's flops, the gate's latch and the gate on its
net; the gate's NAND falls 30 ps more slowly than it rises, and the merge
gives back only 16 ps. On the models with 0.1 ns at the pin the same
variant left 4 ps. The layout's pin edge and the loads of these two nets
are not those of the study, and its figures differ from the study's by
30 ps, as the r15 scratch layout's did by 23 ps in the other direction.

Result
------

The shortest phase of this layout, 4.215 ns at slow and 4.237 ns at fast,
misses by about as much as the r15 scratch layout's (4.217 and 4.239 ns),
and from the other side of the rise and fall balance at the mux output. A
variant picked to cancel this layout's 34 ps would be fitted to one
layout's loads, which the next layout changes by as much as the study's
whole error; that is tuning, not a design that holds at 1 ps. The released
clock path stays as it is.

This is the third attempt at the mode switch bench with delays. The check
stays in ``signoff/pending``. The best figure stays that of the r15 scratch
layout, 4.227 ns at slow and 4.240 ns at fast at the mux output (4.217 and
4.239 ns at the slice clock pin), against 4.167 and 4.218 ns for the
released layouts.

Not checked
-----------

- The study times Liberty models with lumped net capacitances; it does not
  include wire resistance, coupling or the slices' internal trees.
- The scratch layout was timed with the flow's extraction, not sign-off's,
  and was neither checked by the strict antenna deck nor signed off; its
  static timing was not read.
