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

The hand-off views are those of release 2.3, in ``build/handoff/corr_slice``
and ``build/handoff/cedrela_corr`` (run r26): release 2.0's slice, which the
flow rebuilds byte for byte, and the top laid out again from the RTL with
release 2.2's function and the mend of a restart in the cycle of an epoch's
last round. Chip integration takes every file of the top again, since its
placement and routing are new, and the slice's files are as in releases
2.0 to 2.2. Release 2.2 (tag ``v2.2``) was the top's previous layout (runs
r23 and r24), release 2.1 (tag ``v2.1``) release 2.0's top with a
metal-only ECO of its spare cells (run r22), and release 2.0 (tag
``v2.0``) base 2 (runs r19 and r21). Each is rebuilt by ``make signoff``
at its tag.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - what chip integration does with it
   * - ``cedrela_corr/cedrela_corr.gds``
     - the flow's GDS step, with the slices' and the SRAMs' GDS merged in
     - streams it in as the block's layout
   * - ``cedrela_corr/cedrela_corr.odb``, ``.def``
     - the routed top, after the clock, hold and antenna ECOs where their
       lists exist (release 2.3: clock and hold)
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

From ``make clock-table STAGE=final`` in run r26, on the layouts of
release 2.3:

.. include:: ../runs/r26_clock_table.rst

The project's clock report judges the targets at the slow corner on
sign-off's extraction (r26): core skew 0.732 ns in f1, f2 and shift, core
insertion at most 3.486 ns, ``clk_fab`` insertion at most 2.648 ns and F2
agreement 0.603 ns against 0.8 ns (base 2's goal 0.75 ns). Release 2.2 had
0.739 ns, 3.398 ns, 2.646 ns and 0.569 ns (r24). Base 2 had
0.640 ns, 3.388 ns, 2.659 ns and 0.590 ns (r19). The core tree is built
around the NAND merge, and the fabric flops are padded towards the core
tree's arrival. The mode synchronizer's first stage lies in the north
strip, where ``clk_fab`` arrives early, and its clock takes one delay cell
(ECO flow, below). In shift the core sinks are those behind the core clock
mux. ``scan_clk`` also reaches the fabric and sample trees there, which
were built for their own clocks, and the sample tree's scan input takes
one delay cell, so that the sample FIFO's reads into the core meet hold in
shift. The spread of ``scan_clk`` over all the trees is timed by the shift
constraints and meets hold.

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
       that all 75 first stages on ``scan_clk`` have their scan enable high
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
fast corners, on sign-off's parasitics. In run r26, on the layouts of
release 2.3, they agree within 0.021 ns at every pin with less than 0.5 ns
of slack, against the check's 0.03 ns (the largest, hold at the fast corner
through ``u_slice1/code_wdata[2]``, flat 0.488 ns and view 0.509 ns).
Flat, every mode meets setup and hold at both corners (worst setup
+0.781 ns, worst hold +0.023 ns). The constraints of these checks and of
the hand-off name each port's reference pin as the timer resolves it with
both corners and the layout's parasitics loaded, the pin nearest the mean
arrival at both.

.. include:: ../runs/r26_boundary_table.rst

The slice LEF states each pin's antenna gate area for the layer on which the
slice's own wiring reaches the gate, as the layout tool writes it. Sign-off
counts that gate on every layer of the net, so the top is routed with a
copy of the LEF that says so (``corr_slice_router.lef`` in the build
folder); a chip that routes to the slice pins with long wires should do the
same, or check the pins' nets with the kit's antenna deck on the merged GDS.
The project's stricter copy of that deck finds no net over 200 in release
2.3's layouts (run r26), and the top takes no antenna ECO.

Resets and test mode
--------------------

The three resets are active low and may be asserted at any time, in any
order. Each is released inside the block by its own synchronizer. A reset
of one domain alone is safe in mid-traffic; the specification's Resets
section says what each does. After ``rst_core_n`` the channels are disabled
and must be configured again; codes in the code SRAMs are kept.

For scan: set ``test_mode`` and ``scan_en`` high with all three resets high,
then shift on ``scan_clk`` (the chains are 3,187 or 3,188 flops long through
the slices, 2,253, 1,056 and 966 in the top's own chains; r26). Keep the resets high
through shift. Return ``test_mode`` low only while ``scan_clk`` is stopped,
then assert and release all three resets before mission traffic.

Mode switch
-----------

The mode switch bench of the requirements (short programmed integrations,
eight F1/F2 toggles under live samples within 50,000 core cycles, at least
4.25 ns high and low at the clock mux output, no lost samples, accumulations
equal to the reference model) ran in run r26 on the RTL of release 2.3, on
its routed netlists without delays, and on them with the delays of each
level's extraction at the slow and the fast corner (``make switch-test`` and
``make switch-test-netlist STAGE=final``). With delays the design's
``clk_pll`` and ``clk_fab`` pins lead the bench's clocks by the corner's
mean ``clk_fab`` arrival, from which the port budgets count. The ``switch``
case makes nine programmed switches and then five core resets in F2, each
but the first after a restart into F2. The bench counts switches only up to
the first core reset, since a core reset hands the mux back to ``clk_pll``
and the restart after it to ``clk_fab`` again, and judges the closest eight.

.. list-table::
   :header-rows: 1

   * - run
     - programmed switches, closest 8 within
     - frames, lost
     - mux output, narrowest high / low
     - slice 0 clock pin, narrowest high / low
   * - RTL
     - 9, 25,592 core cycles
     - 9 matched, none lost
     - 4.250 / 4.250 ns
     - 4.250 / 4.250 ns
   * - routed, no delays
     - 9, 25,592
     - 9 matched, none lost
     - 4.250 / 4.250 ns
     - 4.250 / 4.250 ns
   * - routed, slow corner delays
     - 9, 25,592
     - 9 matched, none lost
     - 4.247 / 4.253 ns
     - 4.241 / 4.259 ns
   * - routed, fast corner delays
     - 9, 25,592
     - 9 matched, none lost
     - 4.247 / 4.253 ns
     - 4.250 / 4.250 ns

The accumulations equal the reference model's in every run (a mismatch stops
the bench). With delays the high phase falls 3 ps short of 4.25 ns at the
mux output at both corners and 9 ps at the slice pin at the slow corner, in
every F1 cycle and not only at
switches, so the bench fails. The limit is exactly half the F1 period, and
the bench's ``clk_pll`` has exactly even duty, so the rise and fall delays
of the whole path from the pin must agree within the bench's 1 ps. In
release 1.2 the OR merge and the test mux fell 74 and 58 ps later than they
rose (r15); release 1.3's ECO, a NAND merge behind inverters sized on that
layout's loads, came within 2 ps at the mux output and 8 ps at the slice
pin (r17). Base 2 has that merge in its RTL, and its tree put a leaf buffer
ahead of the ``clk_pll`` gate that fell earlier than it rose (``make
duty-path STAGE=final``). Sizing the merge on base 2's loads and laying the
top out again moved the balance by about 14 ps the other way, so no size
holds from one layout to the next (r19). Release 2.2's tree gave 4.246 ns
at the mux output (r24), and release 2.3's gives 4.247 ns (r26). The chip's own clock duty cycle at
``clk_pll`` adds to this; the miss is open in ``signoff/pending``. The
minimum pulse width checks of the mux output and of every register clock
pin are part of the sign-off's timing and pass.

ECO flow
--------

A late hold miss is mended on the routed database, not by a new layout. The
lists ``eco/cedrela_corr_hold_MODE.txt`` (or ``corr_slice_hold_MODE.txt``)
name endpoints, each with sign-off's hold slack;
``scripts/eco_endpoints.py`` writes them from a sign-off run's hold report,
the boundary check's flat tables and the flat timing check's ports,
and leaves out and names an endpoint whose setup slack in f1 or f2 lies
under 1 ns, since a delay cell in front of it would also slow its mission
paths. Where a list exists, the final stage of ``make`` runs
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

A hold miss in shift on a path whose mission setup binds is mended on the
clock instead. ``eco/cedrela_corr_clock_shift.txt``, done first, names the
clock input of a test mux with a count of delay cells, which
``flow/common/eco_clock.tcl`` puts in front of it, so that the tree behind
the mux takes ``scan_clk`` later in test mode alone. Releases 2.2 and 2.3
put one ``dlygate4sd3_1`` in front of the sample tree's ``scan_clk`` input:
in shift that tree was clocked 1.1 ns before the core tree, and the sample
FIFO's reads into the round registers of ``epoch_control`` missed hold by
up to 0.209 ns, while their setup in f1 has 0.712 ns (run r23). In release
2.3 the hold list names fourteen AXI4-Lite outputs as well: flat timing
times the ports against the hand-off constraints, whose reference pins lie
at the mean clock arrival of the whole flat design, and in shift the
outputs' flops on the ``clk_fab`` tree are clocked about 0.2 ns before it
(run r25).

A last list, ``eco/cedrela_corr_antenna.txt``, names gate pins (or slice
pins, whose gate lies inside the slice) on nets that the strict antenna
check found over its limit; release 2.3's top needs none (run r25). After the hold ECO, ``flow/common/eco_antenna.tcl``
puts an antenna diode beside each listed pin, with the standing cells
locked, and routes only those nets again, so that each gate is joined to a
diffusion on the lowest metal.

Afterwards ``make top-equivalence EQ_STAGE=final`` proves the new netlist
against the RTL, and ``signoff run`` repeats the timing, electrical,
routing, DRC and LVS checks on it.

A change of function or structure after a release can go the same way, as
an ECO on the released final database with its own sign-off configuration,
a ``[frozen]`` table against the released DEF and goals on the frozen
figures. Release 1.3 was one: its clock mux ECO (tag ``v1.3``, run r17)
replaced the OR merge of the core clock by a NAND of inverted gated clocks
on the routed top of release 1.2. Release 2.1 was another, in metal alone
(below). A change that spare cells cannot make, such as release 2.2's
scaling of the prompt sums, takes a new layout of the top from the RTL, in
which each such change stands. Release 2.3's mend of the restart's bank
would have taken two spare cells, and was laid out with the RTL instead,
so that no patch of the base layers' RTL stands beside ``rtl/`` (run r25).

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
2.3 is ``doc/spare_cells.rst``; the slice's groups are release 2.0's.

To use a spare, the ECO disconnects its inputs from the group's tie net,
joins them and its output to the nets of the change, and routes only those
nets again, with every other net's wiring held as it is. Release 2.1 was
such an ECO (below).

Release 2.1: metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 (tag ``v2.1``) added ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 and
the ``ID`` revision to release 2.0's top with 28 of its spare cells, joined
in Metal1 to Metal5, with every base layer frozen (run r22). Its mapping
list, ECO scripts, patches, constraints and sign-off configuration stay in
the tree outside the build and CI, and run at commit a9155f1, where the
integration notes describe its flow and what chip integration did with it.
Releases 2.2 and 2.3 hold that function in their RTL, so their tops have
every spare cell free again.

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
