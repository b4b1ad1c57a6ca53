r20: downsizing and cell-count trials on base 2
==============================================

Base 2 (r19) left two items of its plan without a measured figure: power
recovery by downsizing off the critical paths, which was not run, and the
goal of 15% fewer placed cells, which three attempts missed. This run
measures the first on trial layouts of both levels, computes how far the
second could go with the logic as synthesized, and tries the top's repair
settings once more. No trial changes base 2: its layouts and sign-off stay
as in r19, and every trial layout was built in a scratch checkout of
9ed4b02 from base 2's stored stages.

Downsizing
----------

The flow's stock power recovery runs at global route and stops there on a
report that refuses several corners (STA-0103), so the trial runs
``repair_timing -recover_power 100`` after the tree's timing repair, ahead
of the detailed placement of that step, at both levels
(``runs/r20_recover_power.patch``). In the slice it resized 617 cells
(597 down), removed 244 buffers, put in 151 and rebuilt 14 cones of logic.
The slice was routed and timed by ``signoff run --only power,timing``; the
top was laid out on that slice twice, with the recovery and without it as
the control, and timed the same way.

.. list-table::
   :header-rows: 1

   * - layout
     - power, typical corner, workload
     - setup, f1 slow
     - hold, worst
   * - slice, base 2 (r19)
     - 9.691 mW
     - +0.838 ns
     - +0.033 ns
   * - slice with downsizing
     - 9.682 mW
     - +0.859 ns
     - +0.035 ns
   * - top on that slice, without downsizing (control)
     - not run
     - +0.305 ns
     - -0.224 ns (shift)
   * - top on that slice, with downsizing
     - not run
     - -0.661 ns
     - -0.269 ns (shift)

In the slice the recovery saves 0.009 mW, 0.1% of the level. At the top it
removed the buffer of the ``m_axis_tready`` port (sign-off's
``port_buffers`` fails) and moved setup from +0.305 to -0.661 ns. The
worst path runs from ``u_core_regs/slice_held[0]`` to
``u_core_regs/answer_value[0]``, where two repair buffers of the smallest size,
``sg13g2_buf_1``, drive 231 and 241 fF with slews of 1.19 and 1.51 ns
(``timing/f1/slow_1p08V_125C/setup.rpt`` of the trial run). The control's hold misses in shift are those that base
2's hold ECO list answers for base 2's own layout, and come from the new
slice, not from the recovery. The top's power was not measured, since its
power check reads the slice's full sign-off report, which the trial did not
write; the cells that the recovery can resize take 0.27 mW of the top's
own 12.01 mW (r19). Downsizing is therefore not taken into base 2: what it
saves in the slice is within the run-to-run spread of the flow, and at the
top it breaks timing for at most 0.5% of the level's power.

Floor of the placed-cell count
------------------------------

``make cell-floor`` counts, from a level's final netlist and DEF, the
fewest cells that the level could have with its flops and synthesized logic
unchanged: every net keeps to Liberty's fanout limit of 8 with the fewest
buffers that a tree of that fanout needs, tied pins share ties eight to a
tie, and the diodes and spare cells stay as placed. Hold buffers, and slew,
load and timing repair beyond the fanout trees, count as zero. On base 2's
build (r19, ``make signoff`` of ba9f1f2):

.. list-table::
   :header-rows: 1

   * - kind
     - slice, layout
     - slice, floor
     - top, layout
     - top, floor
   * - flip-flops
     - 6,375
     - 6,375
     - 4,278
     - 4,278
   * - logic, clock gates and clock mux cells
     - 6,891
     - 6,891
     - 13,751
     - 13,751
   * - buffers and inverters of the layout (tree, repair, hold, ports)
     - 5,901
     - 3,267
     - 7,523
     - 2,561
   * - tie cells
     - 1,071
     - 576
     - 1,394
     - 316
   * - antenna diodes
     - 15
     - 15
     - 930
     - 930
   * - spare cells and their ties
     - 544
     - 544
     - 496
     - 496
   * - total
     - 20,797
     - 17,668
     - 28,372
     - 22,332
   * - goal (at most)
     -
     - 17,746
     -
     - 24,836

The slice's goal lies 78 cells above its floor, while its layout holds 309
hold buffers that the fast corner needs. It cannot be met without fewer
flops or less logic, which the function sets. The top's goal lies 2,504
cells above its floor, so its repeaters would have to come within that of
the fanout trees alone, beside 983 hold buffers and the repeaters of nets
up to 3.8 mm long.

The top's repair settings
-------------------------

The pending row of the top's goal rested on the slice's trials. This run
tried two settings at the top itself, each a full layout of the top on
base 2's slice, counted by ``make cell-floor`` without sign-off:

.. list-table::
   :header-rows: 1

   * - top layout
     - placed cells
   * - base 2 (r19)
     - 28,372
   * - timing-driven placement off (``GPL_TIMING_DRIVEN = 0``)
     - 28,310
   * - repair margins 20% slew, 10% load (base 2: 20%, 35%)
     - 28,508
   * - repair margins 10% slew, 10% load
     - 28,449

With timing-driven placement off, the placement's repair found 635 slew,
606 fanout and 673 load violations (RSZ-0034, RSZ-0035, RSZ-0036) and put
in 3,731 buffers, about what timing-driven placement keeps in base 2
(3,093, with 1,362 more from the repair after the tree). Lower margins
moved the count by under 0.5%. The top's repeaters answer the limits of
its long nets and its fanout, so the goal stays missed at both levels, with
the floor above as its cause.

Not run
-------

No trial layout was signed off in full or given the ECO stage of base 2's
lists; the top trials left out the antenna ECO, whose list names a cell of
base 2's layout. The top's power under downsizing was not measured.
