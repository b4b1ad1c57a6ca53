r17: clock mux ECO on the released top, release 1.3
===================================================

Release 1.2 passes sign-off, but with the routed layouts' delays the mode
switch bench finds the low phase of the core clock at 4.167 ns (slow) and
4.218 ns (fast) against 4.25 ns. The OR merge and the test mux fall much
later than they rise (run r15). The best structure measured before, a NAND
of the inverted gated clocks, had been laid out only in a scratch build.
This run puts it into the released top as an ECO on the routed database,
signs the result off with its own configuration, and releases it as 1.3.

The ECO
-------

- ``eco/core_clock_mux.patch`` changes ``core_clock_mux``: an inverter
  after each clock gate, and ``u_merge`` a NAND of the two inverted gated
  clocks. ``make mux-eco-rtl`` applies it to a copy of the RTL in the build
  folder, with a design description that names the copy. ``rtl/`` stays as
  released.
- ``make mux-eco`` runs ``flow/cedrela_corr/eco_clock_mux.tcl`` on the
  top's final database. It replaces the OR by a NAND of the same width in
  the same place, puts the inverters into the row above the clock gates
  with every standing cell locked, routes the five nets of the changed cells
  again (incremental global route, then detailed route, no violations) and
  lays the fill again. The flow's report and GDS steps then write the
  database, DEF, GDS, netlist and parasitics in the variant folder
  ``mux_eco``. The stage takes under a minute.
- ``make`` still rebuilds release 1.2 first: the top's final DEF has the
  checksum ``aa93b030819dc887...`` and the slice's ``bf50e83c80a67960...``,
  as from a clean checkout of 1f3e405.

Sizes
-----

The first ECO used the sizes of r15's scratch layout (``sg13g2_inv_2``,
``sg13g2_nand2_2``, and ``sg13g2_mux2_1`` in place of the test mux
``sg13g2_mux2_2``). On the ECO's own layout the bench with delays gave a
high phase of 4.226 ns (slow) and 4.239 ns (fast) at the mux output, and
4.220 and 4.239 ns at the slice clock pin. ``make duty-path`` put the clock
gate's rise 29 ps behind its fall at slow, the NAND's fall 17 ps behind its
rise and the smaller mux's 9 ps, so the high phase was 50 ps short of the
low one.

Since the layout is fixed, ``make duty-sizes STAGE=mux_eco`` then timed the
inverters, the NAND and the test mux in each size that the kit has, on the
layout's own extracted loads, by replacing the cells in the timer only
(20 combinations, one corner a session). Some rows, as high / low phase in
ns:

.. list-table::
   :header-rows: 1

   * - inverters, merge, test mux
     - slow: mux output
     - slow: slice pin
     - fast: mux output
     - fast: slice pin
   * - ``inv_2``, ``nand2_2``, ``mux2_1`` (first ECO)
     - 4.2240 / 4.2760
     - 4.2153 / 4.2847
     - 4.2378 / 4.2622
     - 4.2376 / 4.2624
   * - ``inv_2``, ``nand2_2``, ``mux2_2``
     - 4.2702 / 4.2298
     - 4.2749 / 4.2251
     - 4.2572 / 4.2428
     - 4.2628 / 4.2372
   * - ``inv_4``, ``nand2_2``, ``mux2_2``
     - 4.2604 / 4.2396
     - 4.2651 / 4.2349
     - 4.2532 / 4.2468
     - 4.2588 / 4.2412
   * - ``inv_8``, ``nand2_2``, ``mux2_2``
     - 4.2488 / 4.2512
     - 4.2534 / 4.2466
     - 4.2471 / 4.2529
     - 4.2527 / 4.2473
   * - ``inv_16``, ``nand2_2``, ``mux2_2``
     - 4.2271 / 4.2729
     - 4.2317 / 4.2683
     - 4.2377 / 4.2623
     - 4.2433 / 4.2567

Keeping the released ``mux2_2`` turns the sign: its fall lags its rise by
about 53 ps at slow, more than the clock gate and the buffers take back.
A larger inverter then loads the clock gate more, whose rise slows more
than its fall, and ``inv_8`` brings the mux output within 2 ps at slow. The
released layout's mux and its nets can then stay untouched. The ECO was
made again with ``sg13g2_inv_8`` and ``sg13g2_nand2_2``. On that layout
``make duty-sizes`` gives the same choice, with the shortest phase 4.2466
ns (slow) and 4.2470 ns (fast). The first ECO's sign-off run was stopped
after its frozen check had passed, when the sizes changed.

``make duty-path STAGE=mux_eco`` on release 1.3, rise and fall of each arc
in ns:

.. list-table::
   :header-rows: 1

   * - arc
     - slow: rise, fall
     - fast: rise, fall
   * - root and leaf buffers with their wires
     - 0.3984, 0.3775
     - 0.1686, 0.1615
   * - clock gate ``u_pll_gate`` (``sg13g2_lgcp_1``)
     - 0.2444, 0.2017
     - 0.1060, 0.0866
   * - inverter ``u_pll_invert`` (``sg13g2_inv_8``)
     - 0.0579, 0.0525
     - 0.0210, 0.0184
   * - merge ``u_merge`` (``sg13g2_nand2_2``)
     - 0.0400, 0.0552
     - 0.0172, 0.0242
   * - test mux ``u_test_mux`` (``sg13g2_mux2_2``)
     - 0.3129, 0.3655
     - 0.1314, 0.1510
   * - total, with wires
     - 1.0551, 1.0540
     - 0.4460, 0.4434

The mode switch bench
---------------------

``make switch-test STAGE=mux_eco`` (the patched RTL) and ``make
switch-test-netlist STAGE=mux_eco`` (the routed netlists, without delays
and with each corner's):

.. list-table::
   :header-rows: 1

   * - layout
     - mux output, high / low, slow
     - fast
     - slice 0 clock pin, high / low, slow
     - fast
   * - release 1.2
     - 4.333 / 4.167 ns
     - 4.282 / 4.218 ns
     - 4.334 / 4.166 ns
     - 4.286 / 4.214 ns
   * - first ECO (``inv_2``, ``mux2_1``)
     - 4.226 / 4.274 ns
     - 4.239 / 4.261 ns
     - 4.220 / 4.280 ns
     - 4.239 / 4.261 ns
   * - release 1.3 (``inv_8``, ``mux2_2``)
     - 4.252 / 4.248 ns
     - 4.248 / 4.252 ns
     - 4.258 / 4.242 ns
     - 4.253 / 4.247 ns

The bench still fails, with 4.242 ns at the slice pin (slow) and 4.247 ns
(fast) as its shortest phases, the best figures measured so far. The
simulation reads the high phase at the mux 3 ps longer than the timer at
slow, and the core tree between the mux and the slice pins adds 5 to 6 ps
of high phase. That tree is frozen in this ECO, so no size of the merge
brings both points within the bench's 1 ps. Everything else in the bench
passes: 18 switches, 9 frames matched, no lost sample, and the
accumulations equal the model's. Without delays, the patched RTL and the
routed netlists meet 4.25 ns.

Clocks and slack
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r15)
     - release 1.3 (r17)
   * - core insertion, f1 / f2 / shift
     - 3.360 / 3.229 / 3.346 ns
     - 3.429 / 3.320 / 3.346 ns
   * - core skew, f1, f2 and shift
     - 0.750 ns
     - 0.750 ns
   * - ``clk_fab`` insertion
     - 2.571 ns
     - 2.571 ns
   * - F2 core and fabric arrivals at crossing flops
     - 0.698 ns
     - 0.788 ns (limit 0.8)
   * - setup, slow, f1 / f2 / shift (sign-off)
     - +0.090 / +4.703 / +6.125 ns
     - +0.090 / +4.612 / +6.125 ns
   * - hold, fast, f1 / f2 / shift (sign-off)
     - +0.081 / +0.081 / +0.050 ns
     - +0.066 / +0.081 / +0.050 ns
   * - flat, worst setup / hold
     - +0.088 / +0.016 ns
     - +0.088 / +0.016 ns
   * - flat and view slack at the slice pins
     - within 0.022 ns
     - within 0.022 ns

The inverters' input load slows the clock gates, so the core clock arrives
69 ps later in f1 and 91 ps later in f2. Paths with both ends on the core
clock keep their slack: the top's worst setup path at slow is still
``u_core_regs/slice_held[0]`` to ``answer_value[30]`` at +0.0896 ns. Paths
between the core and the fabric clock lose what the core clock gained:
hold in f1 at fast is now ``u_command_handshake/request_data[40]`` to
``u_core_regs/cfg_valid[2]`` at +0.066 ns, setup in f2 from
``u_epoch_control/select_fab`` is 0.091 ns less, and F2 agreement has 12 ps
left. All checks of the clock report pass.

Sign-off
--------

``signoff run signoff/cedrela_corr_eco.toml --record`` on the working tree
of commit cdf5a46, with the slice's report of r15. The frozen check takes
the released final DEF as its start, and its goals bound the change.

.. list-table::
   :header-rows: 1

   * - frozen figure
     - measured
     - goal
   * - cells added
     - 2
     - at most 2
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 1
     - at most 1
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 5
     - at most 5

Report lines::

    PASS  frozen       7 of 7 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 1382 s
    PASS  slack        66 of 66 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1880 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cedrela_corr_eco: 31 passed; not applicable: rebuilt, faults, record

``rtl`` proves all 4,280 registers' next states, clocks and resets and the
110 outputs equal to the patched RTL. IR drop is 0.116% (VDD) and power
77.5 mW, as before. Mutants: 29 of 30 caught (20 of 20 in the control
logic). The survivor, ``u_result_packer.active[23]`` inverted
(``rtl/result_packer.sv:390``), stayed unproved because its equivalence
proof reached its time limit, here and in the release run below. The
proof of the same mutant finished in a sign-off run of the top on the
released RTL, and in the ECO's sign-off within ``make signoff`` below,
both times as equivalent, so no bench case can catch it. The mutant lies in
the packer, which the patch does not touch.

Project checks on the ECO's layout, ``STAGE=mux_eco``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, f1, f2 and shift at slow and fast
     - pass, worst setup +0.088 ns, worst hold +0.016 ns
   * - boundary check
     - pass, within 0.022 ns
   * - clock report, clock table
     - pass (table above)
   * - scan shift
     - pass, 11 chains through 29,756 flops, 74 first stages load in shift
   * - reset check (patched RTL and netlists), reset paths
     - pass; 20 harmless endpoints in f1 and f2
   * - partitions and channels
     - pass
   * - mode switch bench, RTL and netlists without delays
     - pass
   * - mode switch bench with delays
     - fail (above)
   * - strict antenna check, top
     - pass: none over 220, one net at 201.4 as before (``u_slice1`` input
       buffer ``input5421``)

Pictures
--------

The clock mux row before and after (``make mux-pictures``), from the
released final DEF and from the ECO's:

.. image:: ../doc/images/cedrela_corr_mux_region_release_1_2.png
   :width: 600

.. image:: ../doc/images/cedrela_corr_mux_region_mux_eco.png
   :width: 600

The inverters (2 and 4) sit in the row above the clock gates (1 and 3), and
the NAND (5) in the OR's place. The placement pictures of both levels now
draw every placed cell: those without a unit name take the unit of most of
the cells that they share signal nets with, and the rest, the SRAMs' tie
cells and the top's scan buffers, are drawn in grey.

make signoff
------------

``make signoff`` ran whole from a fresh clone of commit 3eaee18 into an
empty build folder, with an empty environment, and took 2 hours 26 minutes.
It rebuilt both levels of release 1.2 and the ECO: the final DEFs of the
slice and the top begin ``bf50e83c80a67960`` and ``aa93b030819dc887``, as
from a clean checkout of 1f3e405, and the ECO's DEF has the same checksum
(``6315a6f429bd6fbf...``) as in the working build. It ended with status 2,
for the mode switch bench with delays alone, on both layouts.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 layouts (``STAGE=final``)
     - release 1.3 top (``STAGE=mux_eco``)
   * - sign-off
     - SIGNOFF PASS ``corr_slice`` (29 checks) and ``cedrela_corr`` (30
       checks), record included
     - SIGNOFF PASS ``cedrela_corr_eco`` (31 checks), frozen, goals and
       record included
   * - flat timing, boundary check, clock report and table, reset paths
     - pass
     - pass
   * - scan shift, reset check, partitions and channels
     - pass
     - pass
   * - long run
     - pass
     - not run (reads only the RTL)
   * - mode switch bench, RTL and netlists without delays
     - pass
     - pass
   * - mode switch bench with delays, narrowest phase, slow / fast
     - fail: 4.167 / 4.218 ns
     - fail: 4.242 / 4.247 ns
   * - strict antenna check
     - pass (slice none over 200, top one net at 201.4)
     - pass (top one net at 201.4)

The lock check had nothing to compare in the fresh clone and was not
applicable there. In this run the ECO's mutants were 30 of 30: the proof
of the packer's mutant finished within its limit and counts it equivalent.
The hand-off folder holds the ECO's top.

Release 1.3
-----------

``signoff run signoff/cedrela_corr_eco.toml --release`` in the working
build, on commit cdf5a46 with the Makefile's antenna loop fix of 902d061
not yet committed (sign-off reads neither):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        66 of 66 items passed, 309 s
   PASS  frozen       7 of 7 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 1340 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cedrela_corr_eco: 32 passed; not applicable: rebuilt, faults

The figures equal those recorded (top setup +0.0896 ns, hold +0.0502 ns,
77.5 mW), and the mutants are 29 of 30 with the same survivor. The tag
``v1.3`` is on the commit that brings the README and the integration notes
to this release; the commits between cdf5a46 and it change the Makefile's
antenna loop, the packages that CI installs, ``tools/README.rst`` and
documents, none of which sign-off reads.
