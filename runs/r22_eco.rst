r22: release 2.1, a metal-only ECO
==================================

Release 2.1 changes the top's function on release 2.0's frozen base
layers: ``IRQ_STATUS`` and ``IRQ_ENABLE`` gain bit 5, set when the first
epoch of a new mode has begun, and ``ID`` bits 7:4 give the revision (1).
The RTL, bench, model and case changes are patches in ``eco/``, applied to
copies by ``make rev1-src``. The layout change is ``make rev1-eco`` on 2.0's
final top, with 2.0's spare cells alone.

Logic
-----

The mode of the current epoch crosses into ``clk_fab`` through a two-flop
synchronizer and two more stages, whose difference is the event. The event
counts only while ``core_ready`` and ``core_link_was_up`` are both high: the
stages restart at 0 after a fabric reset, which in F2 would read as a
change, and the fabric side's link comes up at least three cycles after its
reset. The extra stage puts the event one cycle behind the link's own
synchronizer, so that a core reset, which clears the mode and takes the link
down together, never counts.

The patched RTL, synthesized on its own (``make rev1-synth``), has six new
registers. In the layout they are spare flops, and their logic is 19 spare
gates, found by tracing 2.0's netlist: the decodes of ``IRQ_STATUS`` and
``IRQ_ENABLE`` reads (``request_addr[4:2]`` equal to 1 and 2), of a fabric
read in ``EXECUTE``, of the two writes, and ``core_ready`` already exist as
nets. Each new term is ORed into the data input of ``response_data[4]`` and
``[5]`` and of ``irq``, whose inputs are cut, and the mode arrives by a net
that already carries it north (``net4535``, behind the inverter pair and
``buf_8`` that 2.0 placed for ``CORE_STATUS``), because every spare group
lies in the north strip and the mode register's own output could not drive
the 1.9 mm to them.

Three routing and clock rounds
------------------------------

#. The first mapping put the first stage in group 6. The detailed router
   found no access point for its ``Q`` (DRT-0073): held wires of other nets
   cover it. The flop of group 4 took its place, and the
   ``IRQ_ENABLE[5]`` gate of group 21, whose output was shut in the same way,
   moved to group 6.
#. The layout so made passed its sign-off (SIGNOFF PARTIAL with every check
   run passing, DRC and LVS included), but the clock report failed F2
   agreement at the new crossing:

   ::

       FAIL f2 core and fabric arrivals at crossing flops, u_epoch_control/mode$_DFFE_PP0P_/CLK (3.201 ns) and spare_4_sdfrbpq_1_0/CLK (2.342 ns), 0.859 ns, limit 0.8 ns

   The mode register sits in the south strip, where the core tree arrives
   last, and every ``clk_fab`` leaf in the north arrives between 2.30 and
   2.37 ns. The first stage now takes its clock from the leaf next to it
   through the group's spare ``buf_2`` and its two ``inv_2`` (0.23 ns):

   ::

       PASS f2 core and fabric arrivals at crossing flops, u_epoch_control/mode$_DFFE_PP0P_/CLK (3.201 ns) and spare_4_sdfrbpq_1_0/CLK (2.567 ns), 0.634 ns, limit 0.8 ns
       PASS f2 clk_fab insertion, latest at u_fab_reset/held$_DFF_PN0_/CLK, 2.659 ns, limit 2.7 ns

#. The mode switch bench with delays first ran on placement estimates of
   the ECO's layout, because the stage views extracted only stages named
   route or final. They now extract any layout with signal wiring.

No repair was needed: setup and hold pass in every mode and corner as
routed.

Flow
----

``make rev1-eco`` took 1 min 15 s:

::

    eco_rev1: 105 pins joined, 90 nets to route
    eco_rev1: 27652 nets held as special wiring
    [INFO DRT-0199]   Number of violations = 0.
    INFO 1 violations in the router's session lie on held nets alone
    eco_splice: wiring of 90 listed nets spliced into build/rev1/eco/spliced.def
    PASS components unchanged
    PASS specialnets unchanged
    PASS vias unchanged
    INFO 27716 nets before, 27744 after, 28 new, 62 changed, 0 listed nets unchanged
    PASS every net outside the list is unchanged, wiring included (27654 nets)
    def_compare: only the 90 listed nets differ

The one violation of the router's session is a Metal2 patch of a held net
that grew to an even size there, and is not in the layout. The two stages
of the synchronizer are 190 um apart, with 206 um of wire between them.

.. list-table:: Wires and vias of the 90 listed nets (``build/rev1/eco/layers.rst``)
   :header-rows: 1

   * - layer or via
     - before
     - after
   * - Metal1 to Metal5
     - 1,869
     - 2,429
   * - Via1 to Via4
     - 886
     - 1,065

In the GDS (``make rev1-gds-check``) only Metal1 to Metal5 and Via1 to Via4
changed, with 935 via placements; TopMetal1, TopMetal2, their vias and every
base layer are 2.0's.

Build
-----

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit 057e8d0 with an empty build folder, from 22:34. It rebuilt both
levels of release 2.0 and then the ECO on the top's final layout. Release
2.0's final DEFs are r19's and r21's byte for byte, and the ECO's DEF is the
one that the ECO made in the working build:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF, md5
   * - ``corr_slice`` (2.0, and 2.1)
     - ``814ed699a385ec1e1413f893f1bc944b``
   * - ``cedrela_corr`` (2.0)
     - ``2815092789e26f26b25a4e39b84b56f4``
   * - ``cedrela_corr`` (2.1, ``build/cedrela_corr/rev1/rev1.def``)
     - ``865cd15ab7d4d687c7f49e24b180e167``

Sign-off
--------

::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cedrela_corr-rev1: 32 passed; not applicable: rebuilt, record

    signoff run signoff/corr_slice.toml --release
    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/cedrela_corr_rev1.toml --release
    SIGNOFF PASS cedrela_corr-rev1: 33 passed; not applicable: rebuilt

The ECO's run checks equivalence with the patched RTL's own synthesis
(``equiv``) and with the patched RTL (``rtl``), the crossing into the new
synchronizer (``synchroniser/u_epoch_control.mode: 1 crossings``), and the
frozen table against 2.0's final DEF:

::

    PASS  frozen       13 of 13 items passed, 362 s
            note: netlist: frozen.except allows 32 changes
            note: clock_tree: frozen.except allows 9 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=90

Its five faults, each a break of the new logic in the RTL patch, fail the
bench (``faults 5 of 5``). The goals on the four cell counts (at most 0)
and on ``nets_rerouted`` (at most 90) pass, as do base 2's power and die
goals. The run recorded the ECO's figures in ``runs/signoff.csv``, to
which 14 rows were added; 2.0's rows are unchanged.

A deliberate extra rewire, a scan input of ``irq_status[4]`` moved to a new
flop's output and routed as the ECO routes, fails the frozen check's
netlist item (``make rev1-frozen-test``):

::

    FAIL  frozen       12 of 13 items passed
            fail netlist: 1 changes: u_axil_regs.irq_status[4]$_DFF_PP0_ (was ... SCD=u_result_fifo.level[4]$_DFF_PP0_.Q ..., is ... SCD=spare_21_sdfrbpq_1_0.Q ...)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r21)
     - 2.1 (r22)
   * - setup, slow, f1 (top)
     - +1.029 ns
     - +1.030 ns
   * - hold, fast (top)
     - +0.070 ns
     - +0.069 ns
   * - flat timing, worst setup / hold
     - +0.830 / +0.012 ns
     - +0.830 / +0.012 ns
   * - ``clk_fab`` insertion
     - 2.659 ns
     - 2.659 ns
   * - F2 agreement at crossing flops
     - 0.590 ns
     - 0.634 ns
   * - scan flops, chain 9
     - 29,768, 1,050
     - 29,774, 1,056
   * - spare cells used
     - 0
     - 28 of 372
   * - top's power on the workload
     - 50.808 mW
     - 50.838 mW
   * - mode switch bench with delays, mux output (slow / fast)
     - 4.242 / 4.243 ns
     - 4.242 / 4.243 ns

Project checks
--------------

On 2.0's layouts the project's checks gave 70 PASS and 2 FAIL lines, as in
r19 and r21; both failures are the mode switch bench with the routed
delays. On the ECO's layout (``make rev1-project-checks``, with the patched
copy's scripts, bench and cases) every check of 2.0 passes but that bench:

- scan shift: all 11 chains, 29,774 scan flops, chain 9 1,056 (1,050 on
  2.0's netlist), 75 first stages watched for their scan enable;
- four-state reset check on the patched RTL and on the ECO's netlists;
- reset pins' endpoints, flat timing (worst setup +0.830 ns, hold
  +0.012 ns), the slice boundary (within 0.026 ns), partitions and channels;
- clock report and table: ``clk_fab`` insertion 2.659 ns, F2 agreement
  0.634 ns over 2,807 crossing pairs;
- long run (high water 9) and the mode switch bench without delays on the
  patched RTL and the ECO's netlists;
- strict antenna check: 0 over 220, none between 200 and 220;
- spare check: 372 spares and 124 ties in 31 groups, 28 used as the map
  lists, no used input left on a tie, the 344 others tied and unloaded.

The mode switch bench with the routed delays gives 2.0's figures:

::

    INFO mux output: narrowest high 4.242 ns, narrowest low 4.258 ns, rising at most 0.995 ns after clk_pll
    INFO slice clock pin: narrowest high 4.238 ns, narrowest low 4.262 ns, rising at most 1.716 ns after clk_pll
    INFO mux output: narrowest high 4.243 ns, narrowest low 4.257 ns, rising at most 0.420 ns after clk_pll
    INFO slice clock pin: narrowest high 4.244 ns, narrowest low 4.256 ns, rising at most 0.759 ns after clk_pll

``make project-checks-test STAGE=final`` shows every check failing on its
bad input, the two new cases of the scan test and the spare check with a
mapping list included, and ``make rev1-gds-check-test`` and ``make
rev1-scripts-test`` do the same for the ECO's own scripts.

Hand-off
--------

``build/handoff/cedrela_corr_rev1`` holds the ECO's routed database, DEF,
GDS, netlist, LEF, Liberty at three corners, sign-off's parasitics and the
constraints of f1, f2 and shift written from its own mode files, 14 files
as for 2.0. Its LEF has 2.0's lines in another order (the supply pins
first); sorted, the two files are equal. The folders ``corr_slice`` and
``cedrela_corr`` hold 2.0's files, with the DEF md5s above.

``make signoff`` took 2 h 54 min, with the release run of the slice and of
the ECO beside its later steps (one whole sign-off at a time), and ended
with make's exit status 2, from the mode switch bench with the routed
delays on both tops alone.

Tag ``v2.1`` is on commit a9155f1, on which continuous integration
(``.ci/run`` from a clean checkout with an empty home) passed in 16 min.

Not run
-------

- The kit's extra DRC rules, left out above 10,000 cells as at every
  release (``decks.extra_rules``).
- Gate-level simulation of the new logic beyond sign-off's own, and the
  patched bench on the ECO's netlist with delays other than the mode switch
  bench.
