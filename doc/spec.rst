Cedrela-CORR specification
==========================

Cedrela-CORR is the baseband correlator of a GNSS compass receiver in IHP
SG13G2. One RF chain is switched across four antennas, and each sample
carries the antenna it came from. Four identical correlator slices,
time-interleaved over 8 channels in F1 (core clock 117.645 MHz) or 4 channels
in F2 (core clock 58.82 MHz), correlate 32 or 16 channels at 14.706 MS/s with
TAPS = 7 code taps each. They accumulate by channel, antenna and tap. The top
estimates the phase of each antenna against a reference antenna and streams
the results to the CPU's DMA.

We follow the interleaved correlator, RAM-held accumulators and memory-stored
codes of "Programmable custom multi-core architectures for multi-constellation
GNSS receiver" (section 5). Ports, registers and the stream format are in the
interface note.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed as
     - size
     - SRAMs
   * - partition
     - ``corr_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 placed instances
     - ``u_code_ram0``, ``u_code_ram1`` (1P 512x32), ``u_acc_ram`` (2P 512x32)
   * - top
     - ``cedrela_corr``
     - die
     - 29,000 placed instances of its own
     - ``u_result_ram_lo``, ``u_result_ram_hi`` (2P 512x32)

The first estimates were 16,000 a slice, 13,000 for the top and 77,000
placed in all. With TAPS at 7, the largest the result FIFO allows, the
first layouts came to about 20,000 a slice (14,500 synthesized cells plus
the clock tree and repair buffers) and 29,000 for the top (21,000
synthesized, the parallel packer's answer buffers among them), about
109,000 placed. The sizes above are the corrected plan.

Placed standard cells by kind on the signed-off layouts (``make cell-tables
STAGE=final``, run r13), against the synthesized netlists, fill aside:

.. list-table::
   :header-rows: 1

   * - kind
     - slice, placed
     - slice, synthesized
     - top, placed
     - top, synthesized
   * - logic (at the top, 89 rebuilt by timing repair among it)
     - 7,090
     - 8,030
     - 15,146
     - 16,681
   * - flip-flops, scan flip-flops after the swap
     - 6,372
     - 6,372
     - 4,278
     - 4,286
   * - clock gates
     - 88
     - 88
     - 2
     - 2
   * - clock tree buffers and inverters
     - 1,127
     -
     - 845
     -
   * - repair buffers (timing, slew and load)
     - 3,943
     -
     - 5,314
     -
   * - hold buffers (at the top, the ECO's 41 delay cells among them)
     - 363
     -
     - 557
     -
   * - repeaters at the slices' outputs
     -
     -
     - 113
     -
   * - port buffers
     - 208
     -
     - 211
     -
   * - antenna diodes
     - 14
     -
     - 907
     -
   * - tie cells
     - 1,071
     - 2
     - 1,393
     - 2
   * - total
     - 20,276
     - 14,492
     - 28,766
     - 20,971

Most of the growth is repair buffers. The repairs' logs account for about
half of them (1,727 inserted and 1,593 removed in a slice, 3,746 inserted
and 4,081 removed at the top); the rest are kept by timing-driven global
placement, which logs no count. The tie cells hold the reset pins of flip-flops that have
no reset in the RTL (4,115 a slice, 1,963 at the top) and the SRAMs' test
and mask inputs: the tie repair writes one for every load, and placement
then removes those whose load a neighbour's serves. The top's antenna
diodes sit beside the slices' inputs and the gates that the slices drive.
The slice was once built with a hold margin of 0.15 ns, which took 2,539
hold buffers where the 0.1 ns that sign-off needs took 216 (run r09); that
margin was a flow error, and is gone. Since the flow times the vias as
sign-off does (run r13) the slice takes 363 hold buffers at the same margin.

Base 2 (run r19, table by kind in its record) places 20,253 cells a slice
and 27,876 at the top, spares aside, 108,888 in all. Its clock gates (189 a
slice, 47 at the top) took out the enable multiplexers of the gated flops,
synthesis's buffers go at the floorplan, and the repair buffers are 4,439
a slice and 5,649 at the top, most of them fanout trees that placement
builds under Liberty's fanout limit of 8. Each level also carries spare
cells with their ties (544 a slice, 496 at the top). Power on the
workload fell by 29% in the slice and 34% at the top; the cell count by
0.1% and 3.1%.

Data flow
---------

Samples enter at the south edge on ``clk_smp``. ``sample_capture`` registers
them, ``slot_sequencer`` drives ``ant_sel`` and tags each sample with its
antenna, a blank flag and a block-start flag, and ``sample_fifo`` (64 x 8
bits, Gray pointers) carries them into the core domain. ``epoch_control``
issues one round per sample to all four slices. Each slice correlates the
sample for each of its channels, sums 16 samples (one block) into partial
sums, and dumps the partial sums into its accumulator SRAM. At each epoch
boundary the accumulator banks swap. ``result_packer`` then reads the
completed bank of each slice, ``phase_estimator`` turns the prompt taps
into phase offsets, and ``result_fifo`` hands the words to the AXI4-Stream.
``axil_regs`` holds the registers and forwards channel writes, code loads
and slice reads to the core domain.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - clocks
   * - ``clk_pll``
     - 8.5 ns
     - 0.25 / 0.05 ns
     - core in F1, its branch of the mux
   * - ``clk_fab``
     - 17.0 ns
     - 0.5 / 0.05 ns
     - AXI, registers, result FIFO read side, core in F2
   * - ``clk_smp``
     - 68.0 ns
     - 2.0 / 0.05 ns
     - capture, sequencer, sample FIFO write side
   * - ``scan_clk``
     - 40.0 ns
     - 1.0 / 0.05 ns
     - every scanned flop in shift
   * - ``clk_core``
     - 8.5 ns (F1), 17.0 ns (F2)
     - as its source
     - the slices, epoch control, packer, estimator, FIFO sides

``clk_core`` is generated at the output of ``core_clock_mux``. Its two
branches are gated by the kit's latch clock gates, each enabled by a flop in
its own source domain once the other branch is seen off through a two-flop
synchronizer. A branch therefore stops after a whole high phase and starts
with a whole one, and every high and low time at the output is at least
4.25 ns. ``test_mode`` selects ``scan_clk`` in the same mux, and test muxes
after the ``clk_fab`` and ``clk_smp`` roots hand those domains to
``scan_clk``.

The modes are f1 (``test_mode`` = 0, ``scan_en`` = 0, mux on ``clk_pll``),
f2 (mux on ``clk_fab``) and shift (``test_mode`` = 1, ``scan_en`` = 1).
Capture runs on ``scan_clk`` with ``scan_en`` = 0 and is not a signed-off
mode.

Core-to-fabric paths are timed as single-cycle paths at 8.5 ns in f1, with
the 0.3 ns edge alignment of ``clk_pll`` and ``clk_fab`` added as inter-clock
uncertainty, and at 17 ns in f2. ``clk_smp`` is asynchronous to both.

Clock budget
~~~~~~~~~~~~

The requirements give core insertion at most 5.1 ns, core skew at most 0.8 ns
across all partitions, ``clk_fab`` insertion at most 2.7 ns, and F2 agreement
within 0.8 ns at crossing flops. With ``clk_fab`` at most 2.7 ns, core
crossing flops must arrive by 3.5 ns, and 0.8 ns of skew then caps every core
sink at about 4.3 ns. Every core sink, flop or SRAM, at both levels, has to
fit one window of 0.8 ns, and the window is chosen at 2.6 to 3.4 ns from the
core clock's source pin at the slow corner in f1, on sign-off's extraction:
the slices' own trees and their branch put their sinks at 3.0 to 3.4 ns, the
top's core flops are padded at their roots to a mean of 3.05 ns, and the
crossing flops then stay within 0.8 ns of the fabric flops, which arrive at
2.2 to 2.6 ns.

Clock gates in the top's RTL stop the flops of the packer, the phase
estimator, epoch control and the core side of the register path between
their loads. The gates take the clock from drivers of their own beside the
north and south drivers, ahead of the flops' trees, and their nets are padded
to the same mean as the flops.

.. list-table::
   :header-rows: 1

   * - stage
     - budget
   * - ``clk_fab`` pin to fabric flops, padded at the root
     - mean 2.6 ns, latest 2.7 ns at most
   * - core pin to any core sink, flop or SRAM, at either level
     - 2.6 to 3.4 ns
   * - core pin to the top's core flops, padded at the roots
     - mean 3.05 ns
   * - core pin to slice clock pin
     - 2.1 ns at most
   * - slice clock pin to any slice flop or SRAM
     - 2.0 ns at most
   * - skew of a level's own tree, SRAMs included (the tree builder's bound)
     - 0.3 ns
   * - any core sink against any other
     - 0.8 ns at most

The slice's SRAMs get no more lead over their output registers than that
bound leaves: its sinks span 1.232 to 1.581 ns from the slice pin in the
routed slice (run r13), where the slice's setup slack at the slow corner
stays at 0.658 ns. The slice's
2.0 ns is checked after its own tree, before the top is built.

Rounds, blocks and epochs
-------------------------

A round is one sample for every channel of a slice. ``epoch_control``
issues a round every 8 core cycles in F1 and every 4 in F2, when the sample
FIFO holds a sample. Channel k of a slice is processed in cycle k of the
round. Every round carries its mode through the slice pipeline, so a round
issued in F1 finishes as an F1 round after a switch. The first round after a
switch is issued no earlier than 8 cycles after the last F1 round, so no two
rounds share a cycle of a channel.

A block is 16 samples of one slot. An epoch is ``epoch_blocks`` blocks (40 to
65,535). At 14.706 MS/s a block lasts 1.088 us and the shortest epoch
43.5 us.

.. list-table::
   :header-rows: 1

   * - figure
     - F1
     - F2
   * - core cycles per round
     - 8
     - 4
   * - core cycles per sample period (68 ns)
     - 8
     - 4
   * - channels per slice
     - 8
     - 4
   * - dump read-add-writes per block
     - 56
     - 28
   * - core cycles per block of 16 rounds
     - 128
     - 64

Core capacity equals the nominal sample rate in both modes. The FIFO level
therefore grows by one for each sample that arrives while the core clock is
stopped, and with a sample clock that runs fast.

Catch-up rounds
~~~~~~~~~~~~~~~

When the sample FIFO holds more than four samples and the two samples at its
head are both blanked and in the same block, one round takes both and steps
every NCO twice. A blanked sample adds nothing to a sum. With ``CODE_RATE``
below 2^31 the code NCO gives at most one tick in a double step, so the state
after it equals the state after two single steps. The result is therefore
the same with or without catch-up rounds, whatever the FIFO level.

A slot of L blocks blanks b samples and drains floor(b / 2) samples each
time it passes. A sample clock 500 ppm fast brings 16 L x 0.0005 = L / 125
extra samples per slot, and a mode switch brings at most two. The
sequencer raises b to at least 2 + 2 ceil(L / 125), which drains the
500 ppm surplus plus one switch per slot. b is at most 8, so a block has
at least 12 rounds. The level stays bounded when each epoch has no more
mode switches than it has slots. A switch in every epoch of 40 blocks with
four slots of 10 blocks drains 8 samples an epoch against 2.

Correlation
-----------

Each channel keeps, per slice: carrier phase and frequency (32 bits),
sub-chip phase and rate (32 and 31 bits), sub-chip index (2 bits), chip index
(12 bits), code length, spacing, BOC bit, enable, and a TAPS-bit tap line.

Sample values: magnitude bit 0 gives 1 and 1 gives 3, and sign bit 1
negates. For a sample (i, q) and a channel whose carrier phase is p, the
slice computes, with s = p[31:29]:

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

wi = i cos + q sin and wq = q cos - i sin, each in [-9, 9]. For each tap t
with replica r = +1 when ``line[t]`` is 0 and -1 when it is 1, an unblanked
sample adds r wi and r wq to the tap's partial sums. The first sample of a
block replaces the sums instead of adding (a blanked first sample gives
zeros). Partial sums are 9-bit, two's complement, and cannot overflow
(16 x 9 = 144).

Then the NCOs step. The carrier phase adds the frequency modulo 2^32. The
sub-chip phase adds ``CODE_RATE`` (bit 31 is 0) modulo 2^32, and a carry is
a tick. At a tick the sub-chip index counts up; past 1 (half-chip spacing)
or 3 (quarter-chip) it returns to 0 and the chip index counts up, returning
to 0 at the code length. The tap line then shifts: ``line[t]`` takes
``line[t-1]`` and ``line[0]`` takes the replica bit of the new position,
which is the code bit of the new chip, XORed with the half-chip phase when
BOC is set. The half-chip phase is sub-chip bit 0 for half-chip spacing and
bit 1 for quarter-chip spacing. ``line[0]`` is therefore the earliest
replica.

A catch-up round does the same with twice the frequency and twice the rate,
and adds nothing.

The NCO update loop (phase add, code-length wrap, chip-window advance, state
write) takes at most four cycles from state read to state write, because F2
revisits a channel every four cycles.

Codes
~~~~~

Channel k of a slice keeps its code in code SRAM k / 4, words (k mod 4) x
128 to (k mod 4) x 128 + 127, 32 chips a word. ``code_fetch`` keeps each
channel's current 32-chip word and the next word (wrapping to word 0 past
the code length). A fetch takes the channel's own cycle of the round on its
SRAM, so fetch timing never depends on AXI traffic.

Channel configuration
~~~~~~~~~~~~~~~~~~~~~

Channel writes are staged and applied at the epoch boundary: the first round
of the epoch reads the staged value, which has priority over the value the
NCO loop wrote back. A write therefore never meets a running update.

When a channel's enable goes from 0 to 1, or its ``CODE_CTRL`` is written,
its first block of the epoch primes it. Its tap line is cleared at the
boundary, it shifts in zeros during that block, its code words are fetched,
and that block is not dumped. The NCOs step as usual. From the second block
on the channel correlates normally. The zeros leave the line after TAPS
ticks, so software discards the first epoch after such a write.

A disabled channel keeps its state and neither steps nor dumps. In F2,
channels 4 to 7 of each slice hold their state and accumulate nothing; on
the return to F1 they resume from the held state without priming.

Accumulation
~~~~~~~~~~~~

Partial sums have two banks, swapped at each block. During a block,
``dump_engine`` adds the previous block's sums into the accumulator SRAM, one
read-add-write per cycle, channels in order 0 to 7 and taps in order, at
address {epoch bank, channel, antenna, tap}. The antenna is that of the
block. A dump writes its address at most six cycles after reading it. The
first dump of an epoch into an entry writes the sum without adding, and a
written flag per bank, channel and antenna records it. Each half (I and Q)
is clamped to -32,768 to 32,767, and only a clamp sets the saturated flag
of the bank and channel.

The last F1 block before a switch is dumped during the first F2 block, with
channels 0 to 3 first, so their partial-sum bank is free before it is
reused. That block has at least 12 rounds of 4 cycles (48 cycles) for the 28
dumps of channels 0 to 3. The 28 dumps of channels 4 to 7 follow, and the
first F2 block's own dump of channels 0 to 3 waits for them. It still ends
before the third F2 block writes those sums again.

Bank use and readout
~~~~~~~~~~~~~~~~~~~~

Epochs take the two accumulator banks in turn. After a core reset, epoch 0
takes bank 0. After a restart, epoch 0 takes the bank of the epoch that the
restart abandons, or, if the restart comes between two epochs, the bank
that the last epoch did not take. A restart that reaches the epoch control
in the core cycle of an epoch's last round comes between epochs, since that
round still goes to the slices and completes the epoch. A restart so never
writes into the bank of an epoch whose samples were all taken, and that
epoch's frame is packed as usual. Epoch n's last block is dumped right after its last round, during
the first block of epoch n + 1 if samples go on. Each slice then pulses
``status_epoch_done``. The packer starts on epoch n once all four slices
have done so, and must finish before the first round of epoch n + 2.

The packer reads the four slices in parallel. Each answer is stored at once
at its final place in the frame, in the result SRAM, and the write pointer
is moved only over channels whose words are all in place, in channel order.
A channel is read only once all its words fall in free FIFO space. The
prompt taps are read a second time, channel by channel, for the phase
estimator, so that status words come out in frame order. Each slice keeps a
four-entry answer buffer in the packer, and reads in flight plus buffered
answers never exceed four.

In the worst case, an F1 bank drained during the first F2 epoch after a
switch, the packer needs 8 x 4 x 7 + 8 x 4 = 256 reads per slice and gets
8 + 39 x 36 = 1,412 free port cycles. A 32-channel F1 bank packs in at most
1,282 core cycles in that epoch, and the next epoch in its bank opens 2,493
cycles after the pass starts (``make pack-margin``, case switch).

Phase estimation
~~~~~~~~~~~~~~~~

For each active channel and antenna, the prompt tap's I and Q (16-bit) give a
16-bit phase by a CORDIC in vectoring mode:

#. x = I x 2^s and y = Q x 2^s in 19 bits, with s the largest count up to
   16 for which both products lie in -65,536 to 65,535. If x < 0, then
   x = -x, y = -y and z = 32,768, else z = 0.
#. For i = 0 to 13: if y >= 0, then x = x + (y >>> i), y = y - (x >>> i) and
   z = z + a(i), else x = x - (y >>> i), y = y + (x >>> i) and z = z - a(i),
   all with the old x and y, and z modulo 2^16.
#. The phase is z.

The scaling of step 1 brings the larger of the two magnitudes to 32,768 or
more, so that the shifted terms keep at least 15 bits through the last
iteration, whatever the size of the prompt sums. It is the same for both
parts and leaves the angle as it is. With the CORDIC's gain of 1.647, x and
y stay below 2^18 in magnitude. The estimator iterates: two stages in a
ring take one iteration each per cycle, with two phases in flight, about 7
cycles a phase. The scaling is done as the entry is taken, in the same
cycle.

a(i) = round(65,536 atan(2^-i) / (2 pi)): 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1. The offset of antenna a is phase(a) minus
phase(ref) modulo 2^16. If antenna a or the reference has no block in the
epoch, its offset is 0 and the status word's missing flag is set.

Result FIFO
~~~~~~~~~~~

``result_fifo`` keeps words of 64 bits in two 2P SRAMs (512 x 32), low and
high halves, written on ``clk_core`` and read on ``clk_fab``, with Gray
pointers. A four-entry FIFO of end-of-frame addresses crosses beside the
data pointers and gives ``tlast``, because the SRAM words have no room for
it. A word leaves the SRAMs when the read side fetches it. Up to four
fetched words wait in the read pipeline and buffer, and one on the stream
pins, so the FIFO holds up to 517 words. An F1 epoch with TAPS = 7 is
32 x 15 = 480 words, so the FIFO holds one whole epoch.

Before it writes a channel's first word, the packer checks that the SRAMs
have 16 free words, for that channel's 15 words plus one closing word.
Before a frame's first channel it also checks that the end-of-frame FIFO
has a free entry. If a check fails, a frame that is already open is
closed by an overrun status word and ``tlast``, and an epoch with no open
frame is skipped whole. The next status word written carries the lost flag.
If the packer is still on epoch n at the first round of epoch n + 2, it
commits the rest of the channel that it is committing, if any, closes the
frame the same way and starts on epoch n + 1. Within this
specification's limits that does not happen, since a packing pass takes
fewer core cycles than the shortest epoch. It guards against a sample clock
far out of range. The entry kept free
for the closing word is checked before each channel, so a third stalled
epoch finds no room, writes nothing, and is counted as lost.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
its own two-flop synchronizer. While a domain is in reset its ports accept
nothing: AXI ready outputs are low under ``rst_fab_n``, no samples are
written under ``rst_smp_n``, and AXI accesses to core registers get SLVERR
without effect under ``rst_core_n``.

Every crossing takes the resets of both its domains. A reset is never
applied directly to the crossing state of the other, live domain. Instead
each side latches the foreign reset and synchronizes it into its own clock.
It then blocks new transfers, clears its own side's crossing state
synchronously, and holds the reset side in reset until it has done so. A
one-sided reset therefore never reaches the other side as a pointer or
toggle change.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - ``rst_smp_n``
     - The sequencer stops, its copy of the schedule clears and ``ant_sel``
       goes to 0. The sample FIFO is emptied on both sides. The core sees no
       more samples and the epoch in progress waits. Software sends the
       schedule again with ``SMP_CTRL`` and restarts with
       ``CORE_CTRL.restart``, which abandons that epoch: it gives no frame.
   * - ``rst_core_n``
     - The mux requests ``clk_pll`` and hands over as in a normal switch.
       Channel state, staged writes, partial sums and written flags clear.
       The fab side answers accepted core requests with SLVERR, holds the
       stream beat on the pins until taken, closes an open frame with a
       status word carrying reset and ``tlast``, and empties the result FIFO.
       The sample FIFO is emptied. Samples that arrive meanwhile are
       discarded and not counted as drops. Codes in the SRAMs are kept.
       After the release, the first sample with the block-start tag begins
       epoch 0 in bank 0, with every channel disabled.
   * - ``rst_fab_n``
     - Registers on the fabric side return to their reset values, the
       stream and the result FIFO read side clear, and the packer abandons
       the epoch it is packing and writes nothing until the first word of
       the next whole epoch. The schedule in the sample domain and the core
       state are kept.

From release 2.1, ``IRQ_STATUS.mode`` reports a change of the current
epoch's mode only while the fabric's link to the core is up and was up a
cycle before. A fabric reset alone therefore never sets it, and a core reset
in F2 sets ``IRQ_STATUS.core_reset`` but not ``mode`` (the interface notes
give the register).

Mode switch
-----------

``CORE_CTRL.mode`` is applied at an epoch boundary. After the last round of
the old epoch has been issued, ``epoch_control`` changes the mux request.
The old branch stops after its high phase, the new branch starts two or three
cycles of its own clock later, and the core clock is stopped for about one
sample period, which leaves one or two extra samples in the FIFO. The first
round of the new epoch is issued in the new mode. Catch-up rounds drain the
backlog within a few slots.

From release 2.1 the fabric side reports the first epoch of a new mode as
``IRQ_STATUS.mode``. The current epoch's mode (``epoch_control``'s mode,
read as ``CORE_STATUS.mode``) crosses into ``clk_fab`` through a two-flop
synchronizer, the crossing check's synchroniser scheme, followed by two
stages whose difference is the event. The extra stage makes the event lag
the link's own reset detection, so that a core reset, which clears the mode
and takes the link down at the same time, is never seen as a change. The
synchronizer and stages are spare flops of release 2.0, joined by a
metal-only ECO. Its first stage is named in the ECO's mapping list
(``eco/cedrela_corr_rev1_map.tsv``), not by the ``meta`` name of the RTL,
and the shift constraints and the scan test read it from there.

Floorplan
---------

The die is a rectangle of about 2:1, first estimated at 3.8 x 1.9 mm and
fixed from the synthesized areas. Its north edge faces the CPU subsystem and
carries AXI4-Lite, the AXI4-Stream, the interrupt and the resets in that
subsystem's pin order. The south edge faces the RF front end and carries the
samples, ``clk_smp``, ``ant_sel``, ``clk_pll`` and ``clk_fab``. Scan is on the
west edge.

Four slices sit in one row, west to east, separated by plain channels of at
most 30 um. A north strip holds ``axil_regs``, the packer, the phase
estimator and the two result SRAMs with their pins facing south. A thin
south strip holds the sample path, ``epoch_control`` and the clock mux, with
the core clock root at its centre.

Each slice is sized for 52% utilization, standard cells and macros over the
slice core. The accumulator SRAM sits at the north edge and the two code
SRAMs against the south edge, all with pins facing the logic. Sample, clock
and reset pins are on the slice's south edge, and readout, configuration and
code-load pins on its north edge. Slices route Metal1 to Metal5, with Metal5
straps across the SRAMs' Metal4 supply pins and a TopMetal1 grid. The top
routes up to TopMetal1 and uses TopMetal2 for power.

Static IR drop is shared out as 2.0% for a slice and 1.0% for the top, per
rail.

SRAM read path
~~~~~~~~~~~~~~

Clock to DOUT is about 6.6 ns at the slow corner, so every SRAM output is
registered next to its pins with no logic in front, and SRAM clock pins are
not clocked later than those registers. At 8.5 ns this leaves about 0.9 ns at
the slow corner with 5% OCV.

Scan
----

Each slice has two chains and the top one per domain (core, fabric, sample),
11 in all, stitched by location after global placement. No chain ends on a
synchronizer's first stage, and every clock gate takes ``scan_en`` as its test
enable. The flops of ``core_clock_mux`` are not scanned.

Release 2.1 stitches its six new flops into the fabric chain (chain 9) by
metal, between ``core_link_was_up`` and ``taken[9]`` of the result FIFO, so
that chain is six flops longer than in release 2.0. The other spare flops
stay off the chains.

Verification
------------

The reference model (``model/``) turns a test program (AXI writes and reads
at given samples, the sample stream, DMA stalls, resets) into the expected
stream, and a committed generator writes the cases to ``tests/cases/``. The
bench replays each case at the pins and compares every stream word.

Bench runs:

.. list-table::
   :header-rows: 1

   * - run
     - shows
   * - workload
     - F1 with 32 channels; prints ``FIGURE channel_msps``
   * - f2
     - F2 with 16 channels
   * - switch
     - eight F1/F2 toggles within 50,000 core cycles, high and low time at
       the mux output at least 4.25 ns, channels 4 to 7 after each return,
       ``rst_core_n`` in F2 at several phases, minimum epoch without overrun
   * - resets
     - each domain's reset alone in mid-traffic, an access in the first
       cycle after release, no spurious write or stream word
   * - registers
     - register access, code load and read-back, errors
   * - stalls
     - DMA held off one epoch (nothing lost), two and three epochs (overrun
       word with ``tlast``, lost flag), frames of every length
   * - boc
     - a BOC(1,1) code peaks at the prompt tap
   * - saturation
     - saturated entries and flag
   * - code_reads
     - code reads while channels run are held up only by a fetch on their SRAM

A longer run of its own (at least 100 switches, and a sample clock 500 ppm
fast with the longest slot) shows that the sample FIFO level stays bounded.
