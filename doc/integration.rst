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

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - what chip integration does with it
   * - ``cedrela_corr/cedrela_corr.gds``
     - the flow's GDS step, with the slices' and the SRAMs' GDS merged in
     - streams it in as the block's layout
   * - ``cedrela_corr/cedrela_corr.odb``, ``.def``
     - the routed top (after the hold ECO, where one is listed in ``eco/``)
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

From ``make clock-table STAGE=final`` in run r11: the routed layouts timed flat
with the sign-off extraction of each level, by corner, one corner a session.
Times are late arrivals in ns from the block's clock pin, with the constraints'
on-chip variation derates.

Insertion from the clock pin to the earliest and the latest sink:

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes
     - Sinks
     - Count
     - slow earliest
     - slow latest
     - fast earliest
     - fast latest
   * - ``clk_pll``
     - f1, f2, shift
     - clock mux flops
     - 5
     - 0.410
     - 0.412
     - 0.173
     - 0.175
   * - ``clk_fab``
     - f1, f2
     - flops
     - 1050
     - 2.146
     - 2.551
     - 0.902
     - 1.050
   * - ``clk_fab``
     - f1, f2
     - SRAM clock pins
     - 2
     - 2.184
     - 2.192
     - 0.912
     - 0.924
   * - ``clk_fab``
     - f1, f2, shift
     - clock mux flops
     - 5
     - 0.312
     - 0.316
     - 0.123
     - 0.124
   * - ``clk_smp``
     - f1, f2
     - flops
     - 966
     - 1.650
     - 2.087
     - 0.681
     - 0.913
   * - ``clk_smp``
     - shift
     - stopped, no sink
     - --
     - --
     - --
     - --
     - --
   * - ``scan_clk``
     - shift
     - flops
     - 29756
     - 2.357
     - 3.299
     - 0.979
     - 1.464
   * - ``scan_clk``
     - shift
     - SRAM clock pins
     - 20
     - 2.611
     - 3.040
     - 1.112
     - 1.356
   * - ``scan_clk``
     - f1, f2
     - stopped, no sink
     - --
     - --
     - --
     - --
     - --
   * - ``clk_core`` from ``clk_pll``
     - f1
     - flops
     - 27740
     - 2.618
     - 3.345
     - 1.127
     - 1.473
   * - ``clk_core`` from ``clk_fab``
     - f2
     - flops
     - 27740
     - 2.410
     - 3.136
     - 1.030
     - 1.376
   * - ``clk_core`` from ``clk_pll``
     - f1
     - SRAM clock pins
     - 18
     - 2.838
     - 3.085
     - 1.223
     - 1.365
   * - ``clk_core`` from ``clk_fab``
     - f2
     - SRAM clock pins
     - 18
     - 2.630
     - 2.877
     - 1.126
     - 1.268
   * - ``clk_core``
     - shift
     - not defined
     - --
     - --
     - --
     - --
     - --

Skew of the clock that drives the core logic (``clk_core``, and ``scan_clk`` in shift), by partition:

.. list-table::
   :header-rows: 1

   * - Partition
     - f1 slow
     - f1 fast
     - f2 slow
     - f2 fast
     - shift slow
     - shift fast
   * - top
     - 0.458
     - 0.168
     - 0.458
     - 0.168
     - 0.673
     - 0.306
   * - u_slice0
     - 0.334
     - 0.158
     - 0.334
     - 0.158
     - 0.333
     - 0.158
   * - u_slice1
     - 0.334
     - 0.158
     - 0.334
     - 0.158
     - 0.333
     - 0.158
   * - u_slice2
     - 0.334
     - 0.158
     - 0.334
     - 0.158
     - 0.333
     - 0.158
   * - u_slice3
     - 0.333
     - 0.158
     - 0.334
     - 0.158
     - 0.334
     - 0.158
   * - across all
     - 0.727
     - 0.346
     - 0.727
     - 0.347
     - 0.942
     - 0.485

F2 agreement of ``clk_core`` and ``clk_fab`` at crossing flops, the largest difference over every register pair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register pairs
     - Earlier arrival
     - Later arrival
     - Difference
   * - slow
     - 2337
     - 2.158
     - 2.653
     - 0.495
   * - fast
     - 2337
     - 0.902
     - 1.134
     - 0.232

The core skew target of 0.8 ns holds for the core clock in f1 and f2, where
the project's clock report judges it at the slow corner (r11: 0.640 ns, core
insertion at most 3.147 ns, ``clk_fab`` insertion at most 2.503 ns, F2
agreement 0.469 ns, on the flow's own extraction). In shift ``scan_clk``
also reaches the fabric and sample domains, whose trees were built for
their own clocks; its spread over all partitions (0.942 ns at the slow
corner) is timed by the shift constraints and meets hold.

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
sign-off does. The project's boundary check (``make boundary-check``) holds
the slack through every slice pin in the flat design against the slack
through the views, in f1, f2 and shift at the slow and fast corners, on
sign-off's parasitics, and they do not agree within
the check's 0.03 ns. In run r11 the views read the slice's inside more
optimistically than the flat design by up to 0.089 ns of hold at the fast
corner (``u_slice0/cfg_addr[3]``: flat 0.429 ns, view 0.518 ns) and 0.104 ns
of setup at the slow corner (``u_slice0/cfg_rdata[0]``: flat 0.494 ns, view
0.598 ns); the worst flat hold slack at a slice pin is +0.059 ns where the
views read +0.141 ns. Chip integration should therefore take 0.1 ns off the
views' hold and setup slack at the slice pins, or time the block flat with
the slices' netlists and parasitics, as ``make flat-timing`` does; flat,
every mode meets setup and hold at both corners (worst hold +0.040 ns, worst
setup +0.381 ns). This difference is open in ``signoff/pending``.

.. include:: ../runs/r11_boundary_table.rst

Resets and test mode
--------------------

The three resets are active low and may be asserted at any time, in any
order. Each is released inside the block by its own synchronizer. A reset
of one domain alone is safe in mid-traffic; the specification's Resets
section says what each does. After ``rst_core_n`` the channels are disabled
and must be configured again; codes in the code SRAMs are kept.

For scan: set ``test_mode`` and ``scan_en`` high with all three resets high,
then shift on ``scan_clk`` (the chains are 3,186 flops long through the
slices, 2,252, 1,050 and 966 in the top's own chains). Keep the resets high
through shift. Return ``test_mode`` low only while ``scan_clk`` is stopped,
then assert and release all three resets before mission traffic.

Mode switch
-----------

The mode switch bench of the requirements (short programmed integrations,
eight F1/F2 toggles under live samples within 50,000 core cycles, at least
4.25 ns high and low at the clock mux output, no lost samples, accumulations
equal to the reference model) ran in run r11 on the RTL, on the routed
netlists without delays, and on the routed netlists with the delays of the
final extraction at the slow and the fast corner (``make switch-test`` and
``make switch-test-netlist STAGE=final``). With delays the design's
``clk_pll`` and ``clk_fab`` pins lead the bench's clocks by the corner's mean
``clk_fab`` arrival, from which the port budgets count.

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
     - 4.340 / 4.160 ns
     - 4.340 / 4.160 ns
   * - routed, fast corner delays
     - 18, 2,935
     - 9 matched, none lost
     - 4.283 / 4.217 ns
     - 4.285 / 4.215 ns

The accumulations equal the reference model's in every run (a mismatch stops
the bench). With delays the low phases fall short of 4.25 ns, by 0.090 ns at
the slow corner and 0.033 ns at the fast one, in every F1 cycle from the
first, 0.29 us into the run and before any switch: the cells of the clock
path from ``clk_pll`` to the mux output rise more slowly than they fall, so a
clock of even duty at the pin arrives with its high phase longer than its
low one. No switch makes a phase shorter than that. The chip's own clock
duty cycle at ``clk_pll`` adds to this; the miss is open in
``signoff/pending``. The minimum pulse width checks of the mux output and of
every register clock pin are part of the sign-off's timing and pass.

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

Afterwards ``make top-equivalence EQ_STAGE=final`` proves the new netlist
against the RTL, and ``signoff run`` repeats the timing, electrical,
routing, DRC and LVS checks on it. A metal-only change would keep the cell
placement and base layers of the routed database: spare cells placed before
routing would be rewired on metal alone, with every other net's wiring held
as it is; that has not been needed or tried here.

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
