Integration notes
=================

These notes are for the chip team that places Cedrela-CORR next to the CPU
subsystem and the RF front end. The block is delivered as one hardened top
with four copies of a hardened slice inside it. Figures name the run that
made them; the run records are in ``runs/``.

Hand-off
--------

``make signoff`` rebuilds both levels from nothing, signs them off, runs the
project's own checks and writes the hand-off folder, ``build/handoff``, at
its end; ``make handoff`` writes it again from a build whose sign-off has
run. Every file is made by ``make`` from the committed sources.

The hand-off views are those of release 2.1 (tag ``v2.1``): release 2.0's
slice, and 2.0's top with the metal-only ECO below, in
``build/handoff/corr_slice`` and ``build/handoff/cedrela_corr_rev1``
(run r22). Release 2.0 (tag ``v2.0``) is base 2: both levels laid out again
from the RTL with the clock mux's NAND merge, clock gates and spare cells
(run r19), signed off for release from a clean build of commit b8bcc1b (run
r21); ``make signoff`` of 2.1 still writes its top to
``build/handoff/cedrela_corr``, byte for byte as released. Release 1.3 (the
top of release 1.2 with the clock mux ECO on its routed database) is
rebuilt from its tag, ``v1.3``, with ``make signoff`` there.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - what chip integration does with it
   * - ``cedrela_corr/cedrela_corr.gds``
     - the flow's GDS step, with the slices' and the SRAMs' GDS merged in
     - streams it in as the block's layout
   * - ``cedrela_corr/cedrela_corr.odb``, ``.def``
     - the routed top, after the hold and antenna ECOs where their lists
       exist
     - places the block by its DEF, or reads the database in the layout tool
   * - ``cedrela_corr/cedrela_corr.lef``
     - ``flow/common/abstract.tcl`` on the routed top
     - abstract for the chip's floorplan and routing
   * - ``cedrela_corr/cedrela_corr_{slow,typ,fast}.lib``
     - the same script, one corner a session, with the slices' views
     - timing model of the block for chip-level timing
   * - ``cedrela_corr/cedrela_corr.v``
     - the routed top's netlist, the slices as instances of ``corr_slice``
     - chip netlist, LVS and gate-level simulation, with ``corr_slice.v``
   * - ``cedrela_corr/parasitics/cedrela_corr_CORNER.spef``
     - sign-off's extraction of the routed top, for each of slow, typical
       and fast
     - parasitics for flat chip-level timing, with the slice's files on each
       of ``u_slice0`` to ``u_slice3``
   * - ``cedrela_corr/constraints/cedrela_corr_{f1,f2,shift}.sdc``
     - ``scripts/write_mode_sdc.tcl``: each mode's constraints as the timer
       resolves them on the routed top, self-contained
     - the block's constraints in each mode, with the port budgets counted
       from the named reference pins
   * - ``corr_slice/``: the same files for the slice, with its LEF and its
       Liberty at each corner
     - as above, on the routed slice
     - needed only for flat timing or checks inside the block
   * - ``cedrela_corr_rev1/``: the same files for release 2.1's top, named
       as 2.0's
     - ``make rev1-eco`` on 2.0's final top; views, parasitics and
       constraints as above, the constraints from the ECO's files of each
       mode
     - takes them in place of 2.0's top

Pins, keep-outs and power
-------------------------

The north edge carries the resets, AXI4-Lite, AXI4-Stream and ``irq``, west
to east in the order of the CPU subsystem's port list, on Metal4 at an even
pitch between the two result memories. The south edge carries ``smp_i``,
``smp_q``, ``clk_smp``, ``ant_sel``, ``clk_pll`` and ``clk_fab`` within
150 um of the middle of the edge, next to the clock mux. Scan
(``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) is on
the west edge beside the south strip.

The block routes Metal2 to TopMetal1 and keeps TopMetal2 for its power grid,
whose straps are its supply pins (VDD and VSS, 5 um wide at a 50.4 um
pitch). The chip's own grid joins them on TopMetal2; nothing of the chip may
be routed over the block below TopMetal2. Static IR drop is shared out as
1.0% for the top and 2.0% for each slice in the block's limits, so that the
chip may take what is left of a 3% budget; the measured figures are in the
README.

Port budgets are those of the specification: 6.8 ns outside for AXI4-Lite
and ``irq``, 7.6 ns for the stream, samples 3 to 27 ns after ``clk_smp`` at
the pin, and ``ant_sel`` 27 ns before the next ``clk_smp`` edge. They count
from the mean clock arrival at the block's port registers, which the
hand-off constraints name as a reference pin for each port.

Clocks
------

- ``clk_pll`` (117.645 MHz) and ``clk_fab`` (58.82 MHz) come from one
  synthesizer, with rising edges aligned within 0.3 ns at our pins. The
  constraints take this as inter-clock uncertainty. If the chip cannot hold
  the alignment, core-to-fabric paths are not met as constrained.
- ``clk_smp`` comes with the samples and is unrelated to the other two.
- ``scan_clk`` is used in shift only. ``test_mode`` must be static in
  mission mode, since its muxes in the clock roots are not glitch-free.
- The core clock is made inside the block by a glitch-free mux; the chip
  need not balance anything to it.

From ``make clock-table STAGE=final`` in run r19, on the layouts of base 2:

.. include:: ../runs/r19_clock_table.rst

The project's clock report judges the targets at the slow corner on
sign-off's extraction (r19): core skew 0.640 ns in f1, f2 and shift, core
insertion at most 3.388 ns, ``clk_fab`` insertion at most 2.659 ns and F2
agreement 0.590 ns against 0.8 ns (base 2's goal 0.75 ns). Release 1.3 had
0.750 ns, 3.429 ns, 2.571 ns and 0.788 ns (r17): base 2's core tree is
built around the NAND merge, and the fabric flops are padded towards the
core tree's arrival, which costs ``clk_fab`` 88 ps of its insertion.
In shift the core sinks are those behind the core clock
mux; ``scan_clk`` also reaches the fabric and sample trees there, which were
built for their own clocks, and its spread over all of them (1.36 ns) is
timed by the shift constraints and meets hold.

Constraints and exceptions
--------------------------

Each mode's source constraints are in ``constraints/``: f1 and f2 share the
mission file (ports, resets) and the crossing file, shift has its own. Every
exception has its reason in a comment beside it; by kind:

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay`` of the faster side's period, without clock latency,
       and ``set_false_path -hold``, into every synchronizer first stage
     - f1, f2, shift
     - control crosses between unrelated clocks only into two-flop
       synchronizers, which resolve what they sample; the bound keeps the
       wire short enough to settle within a cycle
   * - the same from registers that a handshake or a Gray pointer holds
       still (sample FIFO entries, handshake request words)
     - f1, f2
     - the reader loads them only after the synchronized toggle or pointer
       has moved past them
   * - the same from ``scan_clk`` into first stages
     - shift
     - inside one clock, so it needs its proof: in shift every first stage
       loads its scan input, and the scan test asserts at every shift edge
       that all 74 first stages on ``scan_clk`` have their scan enable high
       (75 in release 2.1, whose shift constraints,
       ``constraints/cedrela_corr_rev1_shift.sdc``, take the new first stage
       from the ECO's mapping list, as the scan test does)
   * - ``set_max_delay 8.5`` from each reset pin and ``set_false_path -hold``
     - f1, f2
     - inside each reset's own clock, so it needs its proof: the resets
       assert asynchronously and release through their own synchronizers,
       and ``make reset-paths`` shows that every endpoint of the pins' paths
       in f1 and f2 is a synchronizer's or link's clear, a first stage's
       data input, or the unselected input of a test-mode bypass mux
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - f1, f2, shift
     - the mode's static test controls
   * - ``set_case_analysis 1`` on the three reset pins
     - shift
     - in test mode the pins reach the flops' clears directly, and the
       tester holds them high through shift
   * - ``set_sense -stop_propagation`` of the functional clocks at the test
       muxes
     - shift
     - in test mode only ``scan_clk`` passes the muxes

Chip integration times the slices through their timing views, as the top's
sign-off does. The views are written one corner a session, from an
extraction with the technology LEF's via resistance, as sign-off extracts,
scaled to the corner's capacitance. The project's boundary check (``make
boundary-check``) holds the slack through every slice pin in the flat design
against the slack through the views, in f1, f2 and shift at the slow and
fast corners, on sign-off's parasitics. In run r19, on the layouts of
base 2, they agree within 0.026 ns at every pin with less than 0.5 ns of
slack, against the check's 0.03 ns (the largest, hold at the fast corner
through ``u_slice0/code_wdata[4]``, flat 0.432 ns and view 0.458 ns).
Flat, every mode meets setup and hold at both corners (worst setup
+0.830 ns; worst hold +0.012 ns, the output ``s_axil_bresp[0]`` against
its budget in shift, and +0.03 ns inside the slices).

.. include:: ../runs/r19_boundary_table.rst

The slice LEF states each pin's antenna gate area for the layer on which the
slice's own wiring reaches the gate, as the layout tool writes it. Sign-off
counts that gate on every layer of the net, so the top is routed with a
copy of the LEF that says so (``corr_slice_router.lef`` in the build
folder); a chip that routes to the slice pins with long wires should do the
same, or check the pins' nets with the kit's antenna deck on the merged GDS.
The project's stricter copy of that deck finds no net over 220 in base 2's
layouts (run r19), after the antenna ECO below.

Resets and test mode
--------------------

The three resets are active low and may be asserted at any time, in any
order. Each is released inside the block by its own synchronizer. A reset
of one domain alone is safe in mid-traffic; the specification's Resets
section says what each does. After ``rst_core_n`` the channels are disabled
and must be configured again; codes in the code SRAMs are kept.

For scan: set ``test_mode`` and ``scan_en`` high with all three resets high,
then shift on ``scan_clk`` (the chains are 3,187 or 3,188 flops long through
the slices, 2,252, 1,050 and 966 in the top's own chains; r19). Keep the resets high
through shift. Return ``test_mode`` low only while ``scan_clk`` is stopped,
then assert and release all three resets before mission traffic.

Mode switch
-----------

The mode switch bench of the requirements (short programmed integrations,
eight F1/F2 toggles under live samples within 50,000 core cycles, at least
4.25 ns high and low at the clock mux output, no lost samples, accumulations
equal to the reference model) ran in run r19 on the RTL of base 2, on its
routed netlists without delays, and on them with the delays of each level's
extraction at the slow and the fast corner (``make switch-test`` and
``make switch-test-netlist STAGE=final``). With delays the design's
``clk_pll`` and ``clk_fab`` pins lead the bench's clocks by the corner's
mean ``clk_fab`` arrival, from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - run
     - switches, closest 8 within
     - frames, lost
     - mux output, narrowest high / low
     - slice 0 clock pin, narrowest high / low
   * - RTL
     - 18, 2,935 core cycles
     - 9 matched, none lost
     - 4.250 / 4.250 ns
     - 4.250 / 4.250 ns
   * - routed, no delays
     - 18, 2,935
     - 9 matched, none lost
     - 4.250 / 4.250 ns
     - 4.250 / 4.250 ns
   * - routed, slow corner delays
     - 18, 2,935
     - 9 matched, none lost
     - 4.242 / 4.258 ns
     - 4.238 / 4.262 ns
   * - routed, fast corner delays
     - 18, 2,935
     - 9 matched, none lost
     - 4.243 / 4.257 ns
     - 4.244 / 4.256 ns

The accumulations equal the reference model's in every run (a mismatch stops
the bench). With delays the high phase falls up to 8 ps short of 4.25 ns at
the mux output and 12 ps at the slice pin, in every F1 cycle and not only
at switches, so the bench fails. The limit is exactly half the F1 period,
and the bench's ``clk_pll`` has exactly even duty, so the rise and fall
delays of the whole path from the pin must agree within the bench's 1 ps.
In release 1.2 the OR merge and the test mux fell 74 and 58 ps later than
they rose (r15); release 1.3's ECO, a NAND merge behind inverters sized on
that layout's loads, came within 2 ps at the mux output and 8 ps at the
slice pin (r17). Base 2 has that merge in its RTL, and its new tree puts a
leaf buffer ahead of the ``clk_pll`` gate that falls earlier than it rises
(``make duty-path STAGE=final``). Sizing the merge on base 2's loads and
laying the top out again moved the balance by about 14 ps the other way,
so no size holds from one layout to the next (r19). The chip's own clock
duty cycle at ``clk_pll`` adds to this; the miss is open in
``signoff/pending``. The minimum pulse width checks of the mux output and
of every register clock pin are part of the sign-off's timing and pass.

ECO flow
--------

A late hold miss is mended on the routed database, not by a new layout. The
lists ``eco/cedrela_corr_hold_MODE.txt`` (or ``corr_slice_hold_MODE.txt``)
name endpoints, each with sign-off's hold slack;
``scripts/eco_endpoints.py`` writes them from a sign-off run's hold report.
Where a list exists, the final stage of ``make`` runs
``flow/common/eco_hold.tcl`` on the routed database after the flow's own
final step:

- it may touch cells only by adding delay cells: a chain in front of each
  listed endpoint (after the driver, for an output port), long enough by
  placement estimates to cover the listed shortfall and 0.05 ns more, and
  never where the endpoint's setup slack at the slow corner would drop
  below 1 ns;
- standing cells are locked while the new ones are legalized, so nothing
  else moves; fillers are taken out and laid again;
- only the nets whose pins changed lose their wires and are routed again
  (incremental global route, then detailed route);
- the flow's report and GDS steps then run on the result in a variant folder
  of their own, and the stage's database, DEF, GDS, netlist and parasitics
  come from there.

A second list, ``eco/cedrela_corr_antenna.txt``, names gate pins (or slice
pins, whose gate lies inside the slice) on nets that the strict antenna
check found over its limit. After the hold ECO, ``flow/common/eco_antenna.tcl``
puts an antenna diode beside each listed pin, with the standing cells
locked, and routes only those nets again, so that each gate is joined to a
diffusion on the lowest metal.

Afterwards ``make top-equivalence EQ_STAGE=final`` proves the new netlist
against the RTL, and ``signoff run`` repeats the timing, electrical,
routing, DRC and LVS checks on it.

A change of function or structure after a release goes the same way, as an
ECO on the released final database with its own sign-off configuration, a
``[frozen]`` table against the released DEF and goals on the frozen figures.
Release 1.3 was one: its clock mux ECO (tag ``v1.3``, run r17) replaced the
OR merge of the core clock by a NAND of inverted gated clocks on the routed
top of release 1.2. Base 2 has that change in its RTL.

Spare cells
~~~~~~~~~~~

Each level carries groups of spare cells for changes in metal alone, placed
after global placement on a 200 um grid over the free core: two each of
``inv_2``, ``nand2_1`` and ``nor2_1``, one each of ``a21oi_1``,
``o21ai_1``, ``a22oi_1``, ``xor2_1`` and ``buf_2``, and one scan flop
(``sdfrbpq_1``), with four ``tielo`` cells that hold every input low, the
flop's clock, reset and scan pins included. Outputs are open, and cells,
ties and tie nets are under dont_touch, so no later step sizes, moves or
removes them. The flop is on no scan chain. ``make spare-check STAGE=final``
proves each of these on the final layouts, and ``make spare-table
STAGE=final`` lists the groups with their places. The table for release
2.0 is ``doc/spare_cells.rst``.

To use a spare, the ECO disconnects its inputs from the group's tie net,
joins them and its output to the nets of the change, and routes only those
nets again, with every other net's wiring held as it is. Release 2.1 is
the first such ECO (below).

Release 2.1: metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0's top with its base layers frozen and a change
of function made in metal alone: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5
(``mode``) and the ``ID`` revision (interface notes). The slice is 2.0's.
The ECO is a scripted stage on 2.0's final top, ``make rev1-eco``, from
committed files:

#. ``flow/cedrela_corr/eco_rev1.tcl`` reads 2.0's final database and joins
   pins to nets as the mapping list ``eco/cedrela_corr_rev1_map.tsv`` says,
   one row a pin, each spare row naming the register or logic that it
   implements. 105 pins move, 25 of its nets are new and every net that
   gains or loses a pin (90 in all, ties and clock leaves included) loses
   its wiring. No instance is added, removed, moved, resized or renamed.
#. In a scratch session from the DEF, the other 27,652 nets are special
   wiring with their shapes as they are, and the global and detailed
   routers route only the 90 listed nets.
#. ``scripts/eco_splice.py`` splices their wiring into the patched DEF,
   after checking that each has the patched pins and that no violation of
   the router's session touches it. ``scripts/def_compare.py`` then shows
   every component, pin, special net, via and every other net of the DEF
   unchanged against 2.0's, wiring included.
#. The spliced DEF becomes the database of a variant folder of the flow,
   whose report and GDS steps write the stage's database, DEF, GDS, netlist
   and parasitics. The flow's density fill is off, as in 2.0, so filler
   cells stay as placed and no metal fill is added.

It takes about a minute and a quarter (run r22). Timing needed no repair:
the ECO's sign-off passes in f1, f2 and shift at every corner as routed.
The first stage of the new synchronizer takes ``clk_fab`` through a spare
buffer and inverter pair, which puts its clock within 0.8 ns of the core
clock at the mode register in F2 (0.634 ns).

In the GDS only Metal1 to Metal5 and Via1 to Via4 change (``make
rev1-gds-check``); TopMetal1, TopMetal2, their vias and every base layer
are 2.0's. Chip integration therefore:

- streams in the 2.1 GDS, or only its Metal1 to Metal5 and Via1 to Via4
  layers over 2.0's masks;
- runs chip-level DRC and LVS again with the 2.1 netlist;
- times the chip again with the 2.1 Liberty views and parasitics of
  ``build/handoff/cedrela_corr_rev1``, since ``irq`` and the read data
  now have other drivers;
- tells 2.1 from 2.0 in software by the ``ID`` revision (1).

The abstract (LEF) of 2.1 holds 2.0's pins and shapes line for line, with
the supply pins listed first, so the chip's floorplan and routing need not
change (run r22).

Spare cells used by release 2.1, by group (``make spare-check STAGE=rev1``
lists them with what each implements):

.. list-table::
   :header-rows: 1

   * - group
     - used
     - for
   * - 4
     - ``sdfrbpq_1_0``, ``buf_2_0``, ``inv_2_0``, ``inv_2_1``
     - synchronizer first stage and its delayed clock
   * - 5
     - ``sdfrbpq_1_0``
     - synchronizer second stage, 190 um from the first (206 um of wire)
   * - 6
     - ``a22oi_1_0``, ``inv_2_0``
     - ``IRQ_ENABLE[5]`` write
   * - 7
     - ``sdfrbpq_1_0``, ``nor2_1_0``, ``nand2_1_0``, ``inv_2_0``,
       ``a21oi_1_0``, ``inv_2_1``
     - ``IRQ_ENABLE[5]``; read data bit 4 (revision)
   * - 20
     - ``sdfrbpq_1_0``, ``nand2_1_0``, ``nand2_1_1``, ``inv_2_0``,
       ``xor2_1_0``, ``a22oi_1_0``, ``inv_2_1``
     - first stage after the synchronizer; ``IRQ_STATUS[5]`` set and clear
   * - 21
     - ``sdfrbpq_1_0``, ``a21oi_1_0``, ``inv_2_0``
     - second stage; ``irq``
   * - 22
     - ``sdfrbpq_1_0``, ``a22oi_1_0``, ``nor2_1_0``, ``a21oi_1_0``,
       ``inv_2_0``
     - ``IRQ_STATUS[5]``; read data bit 5

28 of the top's 372 spare cells are used, and 344 are left, 25 of them
flops, tied and unloaded as in 2.0. The six new flops are on scan chain 9,
which grows from 1,050 to 1,056 flops. The other 24 groups are untouched.

Software sequence
-----------------

#. Load each channel's code into the code memory while the channel is
   disabled.
#. Write the channel registers and ``CHAN_CTRL.enable``, and ``CORE_CTRL``
   with the epoch length, mode and reference antenna.
#. Write ``SLOT0`` to ``SLOT7``, then ``SMP_CTRL`` with run set. The first
   sample of slot 0 begins epoch 0.
#. Take one frame per epoch from the stream. The first epoch after a
   channel is enabled, or its ``CODE_CTRL`` written, is a settling epoch and
   should be discarded.
#. Update rates and phases at any time. They apply at the next epoch
   boundary, before its first sample.
#. Change the mode by writing ``CORE_CTRL.mode``. It applies at the next
   epoch boundary; in F2 channels 4 to 7 of each slice hold their state.

Keep the slot blank at or above the minimum that the sequencer enforces (4
samples up to 125 blocks, 6 up to 250, 8 above), and switch modes no more
often than once a slot, so that catch-up rounds keep the sample FIFO
bounded.
