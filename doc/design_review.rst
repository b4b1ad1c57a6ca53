Design review
=============

The first review, before design work, consisted of independent readings of
the plan, each given only the requirements and the plan. The readings worked
concrete cases through it and recomputed its budgets. A second review of the
plan followed. Each fault that was shown is listed below with the fix in the
specification and the bench run or check that covers it. The run names are
those of the verification plan.

The readings found sound: the dump schedule at an F1-to-F2 switch, the
accumulator size, the 9-bit partial sums, slice and die area at 52%, the
north-edge pin count, the IR-drop split, the SRAM read path at 8.5 ns, and
the AXI, stream and sample port budgets.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Core capacity equals the sample rate, and each mode switch stops the
       core clock for about one sample period. The backlog never drains, so
       the 64-entry sample FIFO overflows after 30 to 60 switches, or after
       about 4 s with a sample clock 1 ppm fast.
     - serious
     - Catch-up rounds take two blanked samples and step the NCOs twice,
       which is bit-exact. Slots blank at least 2 + 2 ceil(L / 125)
       samples.
     - switch run; long run with 100 switches and a 500 ppm fast sample
       clock
   * - R2
     - With TAPS = 8 an F1 epoch is 544 words against a 512-word result
       FIFO, and a full FIFO has no room for the overrun word.
     - serious
     - TAPS = 7 (480 words). The packer checks room for a channel plus its
       closing word before writing it.
     - stalls run, DMA held off one and two epochs
   * - R3
     - A 4,092-chip E1 code is BOC(1,1): against a plain chip replica it
       correlates to zero at the true delay.
     - serious
     - A per-channel BOC bit XORs the replica with the half-chip phase, in
       the RTL and the model.
     - boc run
   * - R4
     - The clock limits bind each other to about 4.3 ns, and the planned
       core path reaches 3.7 to 4.3 ns while the fabric path alone is 1.6 to
       2.3 ns, so crossing flops disagree by 0.6 to 1.9 ns in F2.
     - serious
     - A derived clock budget (specification, Clock budget), with clk_fab
       padded at its root and scan_clk merged into the glitch-free mux.
     - clock insertion and skew report per mode; F2 hold at the fast corner
       on the routed trees
   * - R5
     - After an odd number of handshakes, a fabric reset clears req while ack
       stays set, and the core runs a write of 0 to address 0. A core reset
       clears the result FIFO write pointer and the read side streams stale
       words.
     - serious
     - Every crossing takes both domains' resets, each side released by its
       own synchronizer, and the reset side is held until the live side has
       cleared its crossing state.
     - resets run
   * - R6
     - A slice read accepted just before ``rst_core_n`` never gets RVALID,
       and a stalled stream beat loses tvalid without a handshake, so the
       DMA merges two packets.
     - serious
     - The fabric side answers accepted core requests with SLVERR, holds the
       presented beat and closes the open frame with a reset status word and
       tlast.
     - resets run, switch run (core reset in F2)
   * - R7
     - Resetting the mux straight to clk_pll makes a 0.1 ns low notch or a
       1.75 ns high pulse, below 4.25 ns and below the SRAMs' minimum pulse
       width.
     - moderate
     - ``rst_core_n`` only requests clk_pll, and the handover runs as a
       normal switch.
     - switch run, core reset in F2 at several phases
   * - R8
     - Channels 4 to 7 are written back in cycles 8 to 11 of the last F1
       round, which belong to the first F2 round. If the hold follows the
       new mode they resume one sample behind.
     - moderate
     - The mode travels with each round, and the first F2 round is issued
       no earlier than 8 cycles after the last F1 round.
     - switch run, channels 4 to 7 after each return to F1
   * - R9
     - With TAPS = 8 and 32-block epochs the packer needs 1,024 reads of an
       F1 bank and the first F2 epoch leaves 992 free cycles.
     - moderate
     - TAPS = 7, epochs of at least 40 blocks (224 reads against 1,412 free
       cycles), no AXI access to the accumulators.
     - switch run at the minimum epoch length
   * - R10
     - Frames change length, so a read side that counts words puts tlast on
       the wrong word after the first short frame.
     - moderate
     - A four-entry FIFO of end-of-frame addresses crosses beside the data
       pointers.
     - stalls run, frames of every length

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A one-sided reset reaches the two pointers or toggles of a crossing a
       few hundred ps apart, and a live edge in between sees a false
       transfer. Zero-delay simulation clears both together and passes.
     - serious
     - The live side latches the foreign reset, synchronizes it, blocks
       transfers and clears its own crossing state synchronously, and holds
       the reset side until done.
     - resets run; crossing check in sign-off
   * - S2
     - In F2 a forwarded write to a running channel's phase lands inside the
       four-cycle NCO loop and the write-back overwrites it, after OKAY.
     - serious
     - Channel writes are staged and applied at the next epoch boundary with
       priority over the write-back. The interface note says so.
     - f2 run: a carrier frequency write to running channel 9 and a code
       phase write to running channel 16, in F2
   * - S3
     - With the DMA stalled for three epochs the third epoch has no entry
       for its overrun word.
     - moderate
     - Room for a channel and its closing word is checked before each
       channel. An epoch with no room is skipped whole and the next status
       word carries the lost flag.
     - stalls run, DMA held off three epochs
   * - S4
     - No defined crossing carries the slot schedule into clk_smp. A slot
       length changing from 7 to 8 can be sampled as 15 or 0, and the drop
       counter can be read as 15 on its way out.
     - moderate
     - The whole schedule crosses by a request and acknowledge handshake and
       applies at the start of slot 0. Status comes back as snapshots by the
       same handshake.
     - registers run; crossing check in sign-off
   * - S5
     - A fabric-only reset in mid-frame lets the packer continue at word 100
       of 480, so the DMA gets a frame that starts inside a channel.
     - moderate
     - On a fabric reset the packer abandons the epoch and writes nothing
       until the first word of the next whole epoch.
     - resets run
   * - S6
     - Two blanked samples per slot drain one sample, while a 250-block slot
       with a 500 ppm fast sample clock brings two. The level rises by one
       per slot.
     - moderate
     - The minimum blank grows with slot length, 2 + 2 ceil(L / 125), and is
       enforced by the sequencer. The long run then showed that a switch
       cost 2.3 samples; the mux now moves right after the epoch's last
       round, which brings it to about 1.1.
     - long run with the longest slot and a 500 ppm fast sample clock

Review of the first routed hand-off
-----------------------------------

The hand-off as first routed (run records r01 to r08, the pending list, the
constraints, the floorplan and clock scripts and the pictures) was read
against the requirements, and ten findings were listed. Each names the run
that closed it, or says what stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - finding
     - fix
     - closed by
   * - L1
     - Core skew 1.046 ns (f1) and 1.007 ns (f2) against 0.8 ns; the
       slices' SRAMs clocked 0.37 to 0.74 ns ahead of their registers.
     - Both trees bounded at 0.3 ns of skew, SRAMs included; the clock
       report counts each pin of a two-port SRAM for its own clock, reads
       sign-off's extraction and judges shift on the core sinks too; the
       top's core flops padded to 3.05 ns and the fabric flops to 2.6 ns.
       Window 2.6 to 3.4 ns in the specification's clock budget.
     - r09, r13 (clock report of the signed-off layouts: 0.750 ns in f1, f2
       and shift)
   * - L2
     - Flat and hierarchical timing disagreed at the slice boundary in
       shift (flat hold -0.319 ns).
     - The cause was the skew between the trees that the scan paths join,
       gone with L1. Flat timing now reads sign-off's parasitics by corner
       and the constraints as the top's sign-off resolves them, and the
       boundary check holds flat against view slack at every slice pin. The
       views read 0.09 ns more slack than flat until they were written from
       an extraction with the technology LEF's via resistance, which the
       flow's RC script had set at a tenth (r13).
     - r13 (flat and view slack within 0.022 ns at every slice pin; flat
       timing meets every mode and corner)
   * - L3
     - Hold, f1 fast, -0.021 ns after the flow's repair.
     - The repair's margin set from the measured flow-to-sign-off
       correlation of each level; a scripted hold ECO on the routed
       database for what sign-off still lists.
     - r09 (correlation), r10 (ECO and sign-off), r15 (correlation again
       with the corrected vias: sign-off at most 0.044 ns below the flow in
       the slice and 0.069 ns in the top)
   * - L4
     - Global route overflow of 12,222 tracks at the slice row's edges.
     - Pin-access cuts of the routing layers only over the strips' rows;
       0 tracks over capacity before detailed routing.
     - r09
   * - L5
     - No record of the cells added after synthesis.
     - Table of placed cells by kind in the specification's size section;
       the slice's hold margin, which took 2,323 hold buffers for nothing,
       brought back to 0.1 ns.
     - r09, r10 (cell table in the specification)
   * - L6
     - Pictures showed routing only.
     - Placement by unit with macros outlined, the top's clock tree and the
       congestion map of each level, in ``doc/images``.
     - r10 (pictures of the signed-off layouts in ``doc/images``)
   * - L7
     - Run records gave slack figures without paths.
     - The three worst setup and hold paths of each mode and corner, placed
       on the die, from the sign-off run (``make worst-paths``).
     - r10 (``r10_worst_paths``), r14 (``r14_worst_paths``, the released
       layouts)
   * - L8
     - A hold exception inside scan_clk in shift had no proof.
     - The scan test asserts that every first stage on scan_clk has its
       scan enable high at each shift edge; shift holds the reset pins by
       case analysis; the mission reset exception is proved by
       ``make reset-paths``.
     - r11 (project checks)
   * - L9
     - Antennas across the slice edge unseen by sign-off.
     - The kit's antenna deck made stricter at run time and run on each
       level's GDS as a project check. The top routes with a copy of the
       slice LEF whose pins state their gate area on every layer, as
       sign-off counts it, and a scripted ECO puts a diode beside the gates
       that the strict deck still finds over its limit.
     - r11, r14 (0 over 220 at both levels after the ECO; six nets of the
       top before it, in r13)
   * - L10
     - ``make signoff`` never ran whole; stages keyed to file dates.
     - Stages keyed to the content of their inputs; ``make signoff`` run
       whole from a clean checkout.
     - r11, r13, r15 (after the antenna ECO, layouts byte for byte those of
       the working build)

Review of release 1.2
---------------------

Release 1.2 at commit 1f3e405 was rebuilt with ``make signoff`` from a
clean checkout and read against the requirements, and three findings were
listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - finding
     - fix
     - closed by
   * - M1
     - The README opened with "Both levels sign off" while a project check
       failed.
     - The status says that sign-off passes at both levels and that the
       design is not signed off, because the mode switch bench with delays
       fails.
     - r17 (README of release 1.3)
   * - M2
     - This document described the first review as the work of reviewers.
     - It is described as what it was: independent readings of the plan,
       each given only the requirements and the plan.
     - r17
   * - M3
     - The placement pictures left out every cell without a unit name,
       more than half of the placed cells.
     - Such a cell takes the unit that most of the cells on its signal
       nets have; the rest are drawn in grey, and the legend counts both.
       The script fails if any placed cell is left out, and on a bad DEF in
       ``make project-checks-test``.
     - r17 (pictures of the release layouts)

Review of release 1.3
---------------------

Release 1.3 was read against the requirements and its run records before
base 2, and four findings were listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - finding
     - fix
     - closed by
   * - N1
     - F2 agreement was 0.788 ns against 0.8 ns, and hold in f1 at the fast
       corner +0.066 ns, because the clock mux ECO loaded the clock gates
       with its inverters inside a frozen tree.
     - Base 2 builds the core tree with the NAND merge in the RTL, so the
       tree and its padding are laid out around it. The clock report
       checks agreement against its limit: 0.590 ns against 0.8 ns (goal
       0.75 ns), and hold in f1 at the fast corner is +0.099 ns.
     - r19 (clock report and sign-off of base 2)
   * - N2
     - The README's size row gave the first estimate (77,000) as a limit
       beside 109,872 measured, with no word on the miss.
     - The row gives the planned size from the synthesized and placed
       counts beside the first estimate, and base 2's count against both,
       with the cause of the difference.
     - r19 (README of base 2)
   * - N3
     - Neither level had spare cells, so no metal-only change was possible.
     - Groups of spare gates and a flop on a 200 um grid over each level's
       free core (34 groups in the slice, 31 at the top), tied, unloaded
       and under dont_touch, listed in ``doc/spare_cells.rst``; ``make
       spare-check`` proves them on the final layouts, with a bad case.
     - r19 (spare check on both levels)
   * - N4
     - The top had 2 clock gates for 4,278 flops, whose clock took 78% of
       the top's own power (r18).
     - Clock gates written into the top's RTL for the core units whose
       registers load on an enable, each open in shift through
       ``scan_en``; the slice's stage registers load only for a valid
       slot. The top's own cells fall from 22.97 to 12.01 mW, the slice
       from 13.64 to 9.69 mW.
     - r18, r19 (power by group before and after)

Review of the metal-only ECO of release 2.1
-------------------------------------------

Release 2.1 adds ``IRQ_STATUS.mode`` and the ``ID`` revision to 2.0's top
with its spare cells alone. Five ways in which such a change could go
wrong were listed before it was made. The targets that the last column
names run at the commit of release 2.1 (a9155f1, tag ``v2.1``). Release 2.2
lays the top out again from the RTL, which holds E1's qualifier and the
documents of E5. E2 to E4 concern the ECO alone, and in release 2.2 the
new flops are ordinary registers that the flow swaps and stitches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - failing case
     - fix
     - covered by
   * - E1
     - The core is in F2 with ``IRQ_ENABLE[5]`` set, and ``rst_fab_n`` is
       pulsed alone. The synchronizer and stages restart at 0 and then see
       the core's 1, which would read as a mode change.
     - A change counts only while the link to the core is up and was up a
       cycle before (``core_ready`` and ``core_link_was_up``). The link
       comes up at least three cycles after the fabric reset, when the
       stages agree again. An extra stage makes a core reset, which clears
       the mode and drops the link together, never count either.
     - The ``resets`` case (fabric reset alone in F2: bit 5 reads 0); the
       mutant that drops the qualifier is caught (r22).
   * - E2
     - A ``[frozen]`` table that keeps only the base layers and placement
       cannot see a rewire, and its ``except`` entries then match nothing.
     - The table keeps ports, pins, pin order, outline, placement, base
       layers, netlist and clock tree, and its ``except`` list names exactly
       the 28 spares and 4 cut instances.
     - Sign-off of the ECO: every exception matches a change. ``make
       rev1-frozen-test``: one more rewired pin fails the netlist item
       (r22).
   * - E3
     - An incremental reroute moves neighbours and the ``clk_fab`` trunk,
       which has 41 ps to its insertion limit.
     - The router works in a scratch session from the DEF in which every
       other net is special wiring; only the listed nets are routed, and
       their wiring is spliced into the patched DEF.
     - ``make rev1-eco``: every other net, component, pin and via of the
       DEF unchanged; ``nets_rerouted`` equal to the list; ``make
       rev1-gds-check``: only Metal1 to Metal5 and their vias change; the
       clock table (r22).
   * - E4
     - Scan and crossing scripts that skip spares, or find first stages by
       their ``meta`` name, miss the new flops.
     - The scan test, the spare check and the shift constraints read the
       ECO's mapping list, in which each used spare names the register that
       it implements.
     - Scan test on both netlists (chain 9: 1,050 and 1,056 flops), the
       spare check and their bad cases (r22).
   * - E5
     - Register tables kept only in a patch leave the tagged documents
       describing 2.0.
     - The specification and the interface notes are edited in place, with
       bit 5 and ``revision`` marked as release 2.1's.
     - ``doc/interface.rst`` and ``doc/spec.rst`` at ``v2.1``; the patched
       bench reads the ``ID`` revision (r22).

Targets of base 2 that stay open
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - target
     - state
     - runs
   * - T1
     - Placed standard cells 15% below release 1.3 at each level: at most
       17,234 in the slice and 24,452 at the top, or 17,746 and 24,836
       with the planned spare cells and their ties.
     - Missed. The slice places 20,797 cells and the top 28,372 with their
       spares (20,253 and 27,876 without). With the flops and logic as
       they are, the fewest buffers that the fanout limit of 8 allows and
       ties shared eight to a tie, the floor is 17,668 and 22,332, before
       309 and 983 hold buffers. Six attempts moved the counts by under
       6%. The sign-off records the count without a bound since r21.
     - r19 (counts), r20 (``make cell-floor`` and trials), r21
