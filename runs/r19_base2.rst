r19: base 2, both levels laid out again with clock gates and spare cells
========================================================================

Base 2 lays both levels out again from the RTL. What changed, each against
the group of r18 that it targets:

- The clock mux's NAND merge behind ``inv_8`` inverters, release 1.3's
  ECO, is in ``rtl/core_clock_mux.sv``, and its cells stand in the clock
  root row. The core tree is built around it.
- Flops and their clock (nine tenths of each level's own power in r18). In
  the slice, synthesis infers clock gates for enables of eight flops or
  more, and the stage registers of the slot pipeline, the dump engine and
  the accumulator and code ports load only for a valid slot (valid in 32%
  of the workload's cycles); the NCO update has three written gates. At
  the top, 45 gates written into the RTL stop 1,618 core flops of the
  packer, the phase estimator, epoch control and the core register path.
  Every gate takes ``scan_en`` as its test enable, and the top's gates open
  in reset too. The top's gates hang on clock drivers of their own, and
  each gate's tree is padded to the core flops' mean arrival.
- Repair (the timing group of r18): synthesis's buffers go at the
  floorplan (``REMOVE_ABC_BUFFERS``) instead of the stock timing repair on
  wire-load estimates.
- Spare cells: groups of eleven gates and a scan flop with four ties on a
  200 um grid over each level's free core (34 groups in the slice, 31 at
  the top).
- Outline: the slice's size counts the cells as the floorplan holds them,
  and the top shrinks with the slice.

Three layouts
-------------

The slice's height comes from ``flow/corr_slice/size.tcl``, which sizes the
core for 52% from the synthesized netlist, and the floorplan check then
measures the utilization at the floorplan against 52 +/- 1%.

#. First layout (slice at 99875eb, top at d2a7358). The size counted the
   tie cells as placement shares them, eight pins to a tie, and gave a die
   of 929.76 x 1,693.44 um (1,574,493 um2). But the floorplan holds one
   tie per tied pin, and there the check measured 53.2%, outside its
   range. Its sign-off figures were recorded and are replaced by those
   below.
#. Second layout (c46a6f7). The size went back to one tie per tied pin,
   which gave 459 rows, the die of release 1.3. Its sign-off did not
   finish and was not repeated.
#. Base 2 (21c3f12, and ba9f1f2 for the top's ECO lists). The size leaves
   out the 759 synthesis buffers that the floorplan removes, which the
   second layout had counted: 455 rows, a die of 929.76 x 1,735.02 um
   (1,613,152 um2), and 51.9% at the floorplan (``make partition-check``).

Both levels of base 2 were built by ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from clean checkouts, first of 21c3f12. Its top had
one net over 220 in the strict antenna check (272.9 on Metal4 into
``max_cap13130``) and the shift hold of ``u_axil_regs/high_water[3]`` at
+0.045 ns against release 1.3's +0.050 ns. The top's ECO lists took both
(ba9f1f2: a diode beside ``max_cap13130/A``, and a delay cell on the one
new hold endpoint beside the 21 kept), and ``make signoff`` ran again from a
clean checkout of ba9f1f2. The slice's final DEF is the same in both builds
(md5 ``814ed699a385ec1e...``). The figures below are from the second build.

Sign-off
--------

::

    SIGNOFF OPEN corr_slice (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
            fail placed_cells: 20797 (at most 17746) [open: ...]
    SIGNOFF OPEN cedrela_corr (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
            fail placed_cells: 28372 (at most 24836) [open: ...]

Both levels pass every check of the sign-off in f1, f2 and shift at the
slow, typical and fast corners, and every goal but the one of 15% fewer
placed cells, which stands in ``signoff/pending``. The top's ``levels``
item is open only because the slice's report is. Both counts include the
spare cells with their ties (544 in the slice, 496 at the top); the goals
were set with 512 and 384, which changes nothing in the verdict.

The slice's gated stage registers hold stale values, or X after reset,
until their first valid slot. Sign-off's gate-level simulation runs the
synthesized and the final netlist of each level from three random start
states and from all ones, and every bench case passes from each (the
``gatesim`` items of both reports).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - base 2
   * - power, slice (workload, f1, typical, 8.5 ns)
     - 13.635 mW
     - 9.691 mW (-28.9%)
   * - power, top with its four slices
     - 77.508 mW
     - 50.808 mW (-34.4%)
   * - slice: flops, clock tree, clock gates
     - 8.678, 3.683, 0.163 mW
     - 5.408, 2.766, 0.409 mW
   * - top's own cells: flops, clock tree, clock gates and mux
     - 13.720, 8.920, 0.032 mW (22.97 in all)
     - 6.451, 5.167, 0.118 mW (12.01 in all)
   * - placed standard cells, spares aside, slice
     - 20,276
     - 20,253 (-0.1%), and 544 spare cells and ties
   * - placed standard cells, spares aside, top
     - 28,775 (r18), 28,768 (README of release 1.3)
     - 27,876 (-3.1%), and 496 spare cells and ties
   * - die, slice
     - 929.76 x 1,750.14 um, 1,627,210 um2
     - 929.76 x 1,735.02 um, 1,613,152 um2 (-0.9%)
   * - die, top
     - 3,829.92 x 2,211.30 um, 8,469,102 um2
     - 3,829.92 x 2,188.62 um (1.75:1), 8,382,240 um2 (-1.0%)
   * - utilization, slice, floorplan / routed
     - 51.9% / 53.7%
     - 51.9% / 54.6%
   * - setup, slow, f1 / f2 / shift, slice
     - +0.658 / +8.908 / +16.565 ns
     - +0.838 / +9.088 / +16.272 ns
   * - setup, slow, f1 / f2 / shift, top
     - +0.090 / +4.612 / +6.125 ns
     - +1.029 / +4.404 / +6.199 ns
   * - hold, fast, slice (every mode)
     - +0.016 ns
     - +0.033 ns
   * - hold, fast, f1 / f2 / shift, top
     - +0.066 / +0.081 / +0.050 ns
     - +0.099 / +0.099 / +0.070 ns
   * - IR drop, slice / top
     - 0.026% / 0.116%
     - 0.025% / 0.092%
   * - core insertion, f1 / f2 / shift (clock report)
     - 3.429 / 3.320 / 3.346 ns
     - 3.366 / 3.327 / 3.388 ns
   * - core skew, every mode
     - 0.750 ns
     - 0.640 ns
   * - ``clk_fab`` insertion
     - 2.571 ns
     - 2.659 ns
   * - F2 agreement (limit 0.8 ns, goal 0.75 ns)
     - 0.788 ns
     - 0.590 ns
   * - slice clock pin to any slice sink (plan 2.0 ns)
     - 1.581 ns (r15)
     - 1.567 ns
   * - flat timing, worst setup / hold
     - +0.088 / +0.016 ns
     - +0.830 / +0.012 ns
   * - flat against view slack at the slice pins
     - within 0.022 ns
     - within 0.026 ns
   * - mode switch bench with delays, narrowest phase, mux output (slow / fast)
     - 4.248 / 4.248 ns
     - 4.242 / 4.243 ns
   * - the same at the slice 0 clock pin
     - 4.242 / 4.247 ns
     - 4.238 / 4.244 ns
   * - mutants caught, slice; top (control logic)
     - 100% (85%); 30 of 30 (20 of 20)
     - 100% (85%); 30 of 30 (20 of 20)
   * - lines / branches covered, slice; top
     - 97.36 / 97.70%; 98.32 / 98.00%
     - 97.49 / 98.07%; 98.39 / 98.21%

Worse than release 1.3, with the report that says why:

- Slice setup in shift, +16.272 against +16.565 ns. The worst path is the
  recovery check of ``rst_core_n`` into
  ``u_channel_state/g_staged[5].carrier_phase_value[15]``, a flop behind one
  of base 2's clock gates. The input's budget counts from the launch
  clock's arrival at 1.507 ns, and the tree reaches the gated flop at
  1.363 ns (sign-off's ``timing/shift/slow_1p08V_125C/setup.rpt``).
- Top setup in f2, +4.404 against +4.612 ns. The worst path is the
  crossing from ``u_epoch_control/select_fab`` into the clock mux's
  synchronizer ``u_clock_mux/fab_request_meta_pll`` on ``clk_pll``. It
  launches at the core tree's 3.09 ns and is captured at ``clk_pll``'s
  0.29 ns, with 4.4 ns to spare (the same report of the top, mode f2).
- ``clk_fab`` insertion, 2.659 ns against 2.571 ns, within 2.7 ns. The fabric
  flops are padded towards the core tree's arrival so that F2 agreement is
  at most 0.75 ns; the agreement fell from 0.788 to 0.590 ns.
- The boundary check's largest difference, 0.026 ns against 0.022 ns,
  within the check's 0.03 ns: hold at the fast corner through
  ``u_slice0/code_wdata[4]``, which has 0.43 ns of slack.
- Flat hold, +0.012 against +0.016 ns. The worst is no longer inside a
  slice but the output ``s_axil_bresp[0]`` in shift at the fast corner:
  its flop's clock arrives at 1.022 ns and the port's budget counts from
  the reference pin's 1.211 ns (``u_result_ram_lo``'s ``B_CLK``), so
  0.223 ns of clock-to-output meets the output's hold with 0.012 ns to
  spare. Sign-off reads +0.137 ns on the same port. The worst hold inside
  the design, flat, is +0.03 ns into the slices' code SRAMs (a report of
  ``scripts/flat_design.tcl`` with the fast corner alone).
- The duty of the core clock: see below.

Power by group
--------------

``make breakdown`` on the sign-off runs of base 2. In the slice the flops
fall from 8.68 to 5.41 mW and their clock from 3.68 to 2.77 mW, for
0.25 mW more in the clock gates: 6,113 of the 6,375 flops are now behind a
gate and take 0.68 uW each, the 262 left take 4.73 uW each. At the top,
the 1,618 core flops behind the new gates take 0.23 mW (0.14 uW a flop)
against 4.70 uW a flop before, and the 634 core flops left ungated take
3.10 mW; the four slices, 38.76 mW, are three quarters of the total.

Power recovery by downsizing off the critical paths was not run at either
level. The cells that it could resize, the logic, repair and hold buffers,
take 0.90 mW of the slice's 9.69 mW and 0.27 mW of the top's own
12.01 mW, against 8.58 mW and 11.74 mW in the flops, clock tree and
clock gates, so at most a part of that 9% and 2% could come back; the
clock gates were the larger step.

.. list-table:: Cells by kind, base 2
   :header-rows: 1

   * - kind
     - slice
     - top
   * - flip-flops
     - 6,375
     - 4,278
   * - combinational logic
     - 6,702
     - 13,648
   * - clock tree, clock gates, clock mux cells
     - 1,153 + 189
     - 941 + 47 + 6
   * - repair buffers (ports and slice outputs included)
     - 4,439
     - 5,649
   * - hold buffers
     - 309
     - 983
   * - tie cells
     - 1,071
     - 1,394
   * - antenna diodes
     - 15
     - 930
   * - total, spares aside
     - 20,253
     - 27,876

Against r18, the slice's timing repair fell from 867 buffers to 188 with
the floorplan's repair gone, and placement's share rose from 2,715 to 3,580,
as the placer's timing-driven passes now build the fanout trees that the
floorplan's repair had put in. The top's logic lost 1,494 cells, the
enable multiplexers of the gated flops among them, and its hold buffers
rose by 426, with the 22 of the hold ECO among them; where the rest stand
was not looked into.

Cells: the goal is missed
-------------------------

The goal was 15% fewer placed cells at each level. Neither level reaches
it: the slice has 0.1% fewer, the top 3.1%. Three attempts were made,
each at its cause (r18, and the first layout of this run): placement
keeping none of its buffers, timing-driven placement off, and the removal
of synthesis's buffers at the floorplan with tie sharing. The fanout limit
of 8 on ``scan_en``, the resets and the wide selects, and a tie for every
eight reset pins of flops without a reset, set the count beside the flops
and the logic. The miss stands in ``signoff/pending`` at both levels.

Duty of the core clock, fifth attempt
-------------------------------------

The mode switch bench with the routed layouts' delays (``make
switch-test-netlist STAGE=final``) fails as in release 1.3, by more:

.. list-table::
   :header-rows: 1

   * - layout
     - mux output, narrowest high / low, slow
     - slice 0 clock pin, slow
     - mux output, fast
     - slice 0 clock pin, fast
   * - release 1.3 (r17)
     - 4.252 / 4.248 ns
     - 4.258 / 4.242 ns
     - 4.248 / 4.252 ns
     - 4.253 / 4.247 ns
   * - base 2
     - 4.242 / 4.258 ns
     - 4.238 / 4.262 ns
     - 4.243 / 4.257 ns
     - 4.244 / 4.256 ns

The 18 switches, 9 frames, no lost sample and the model's accumulations
are as without delays (9 frames matched, 18 switches, the closest 8 within
2,935 core cycles); the bench counts the phases under 4.25 ns, 36,760 of
99,649 at the slow corner.

``make duty-path STAGE=final`` shows where the high phase goes at the slow
corner: the clock gate falls 41 ps before it rises, and the ``clk_pll``
tree's leaf buffer and its wire 25 ps; the NAND merge and the test mux
fall 15 and 48 ps later than they rise. In all the path's fall arrives
8 ps (slow) and 7 ps (fast) before its rise, so the high phase is short,
where release 1.3's low phase was.

``make duty-sizes STAGE=final`` then timed the merge's cells in every size
on base 2's own loads: the best, ``inv_4`` with ``nand2_2`` and
``mux2_2``, gives a shortest phase of 4.247 ns (slow) and 4.248 ns (fast),
still short of 4.25 ns. The top was laid out once more with ``inv_4`` as a
scratch build (from ba9f1f2 with the inverters changed in the RTL, flow
only, not signed off). On that layout the same timer gives 4.233 ns for
``inv_4``, now with the low phase short, and ``inv_8`` would again be best
(4.245 ns): the new tree moved the balance by about 14 ps. A size chosen on
one layout's loads does not carry over to the next layout while the tree
is rebuilt, and no size on either layout reaches 4.25 ns. Base 2 keeps
``inv_8``; the miss stays in ``signoff/pending`` with release 1.3's figure
as the best.

Pictures
--------

From ``make pictures`` and ``make mux-pictures`` on the build of ba9f1f2.

.. image:: ../doc/images/r19/corr_slice_placement.png
   :width: 300

.. image:: ../doc/images/r19/cedrela_corr_placement.png
   :width: 600

.. image:: ../doc/images/r19/cedrela_corr_clock.png
   :width: 600

.. image:: ../doc/images/r19/cedrela_corr_congestion.png
   :width: 600

.. image:: ../doc/images/r19/cedrela_corr_mux_region.png
   :width: 600

Project checks
--------------

``make signoff`` ran the project's checks on the final layouts of ba9f1f2
(``build/signoff/project_checks_final.log``):

::

    PASS chain 0 shifts through 3188 flops                        (and the other ten)
    PASS all 74 synchronizer first stages load their scan input in shift
    PASS f1: all 20 endpoints of the reset pins are harmless (16 clear, 3 bypass, 1 first stage)
    PASS f1 slow setup: worst 0.830 ns, total 0.000 ns, 0 failing endpoints
    PASS shift fast hold: worst 0.012 ns, total 0.000 ns, 0 failing endpoints
    PASS f1 fast hold: 167 pins under 0.5 ns, largest difference -0.026 ns at u_slice0/code_wdata[4] (flat 0.432, view 0.458)
    PASS f1 core insertion from clk_pll, latest at u_slice0/u_channel_state/g_staged[7].code_phase_value[15]$_DFF_PP0_/CLK, 3.366 ns, limit 5.1 ns
    PASS f1 core skew, u_result_packer/g_prompt[3].prompt_word[10]$_DFF_P_/CLK to u_slice0/u_channel_state/g_staged[7].code_phase_value[15]$_DFF_PP0_/CLK, 0.640 ns, limit 0.8 ns
    PASS f1 clk_fab insertion, latest at u_fab_reset/held$_DFF_PN0_/CLK, 2.659 ns, limit 2.7 ns
    PASS f2 core and fabric arrivals at crossing flops, u_command_handshake/request_data[44]$_DFFE_PP_/CLK (2.315 ns) and u_core_regs/code_wdata[10]$_DFFE_PP0P_/CLK (2.905 ns), 0.590 ns, limit 0.8 ns
    PASS slice clock pin to sink, latest at u_channel_state/g_staged[7].code_phase_value[15]$_DFF_PP0_/CLK, 1.567 ns, limit 2.0 ns
    PASS utilization 51.9%
    PASS channel u_slice0 to u_slice1, 20.16 um wide, plain
    PASS LONG RUN sample FIFO bounded, high water 9 then 9, limit 22
    PASS list: 408 spare cells and 136 ties in 34 groups, as listed
    PASS list: 372 spare cells and 124 ties in 31 groups, as listed
    PASS switch_test: 18 core clock switches, closest 8 within 2935 core cycles, 8 mode changes in the stream
    FAIL switch_test: BENCH FAIL at 535.494 us, ops.hex line 316: 36760 of 99649 phases under 4.25 ns, the first: mux output high for 4.242 ns at 0.294 us
    PASS no antenna ratio over 220 in corr_slice
    PASS no antenna ratio over 220 in cedrela_corr                (antenna_check: 0 over 220, 0 between 200 and 220)

Every check passes but the mode switch bench with delays, which is listed
in ``signoff/pending``. ``make project-checks-test STAGE=final`` on the same
build shows each of the 25 checks failing on its bad input. One bad input
had to change: the duty sizes on a netlist took the final netlist, which
lacked the merge's inverters before base 2 and now has them, so the case
renames the inverter in a copy of the netlist and its parasitics
(4c781ed).

Release run
-----------

``signoff run --release`` on the build of ba9f1f2, each level with its own
``--out``:

::

    SIGNOFF FAIL corr_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL cedrela_corr (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

The release run allows nothing open, so the goal of 15% fewer placed cells
fails it at both levels, and the top's ``levels`` item with it, since the
slice's report is open; every other check passes, and the recorded figures
in ``runs/signoff.csv`` match (15 and 16 items). Base 2 is not released, and v2.0 is
not tagged.
