Verification
============

Cedrela-CORR is verified at its pins. A bit-exact reference model turns a
test program (AXI4-Lite accesses placed against the sample stream, DMA
stalls and resets) into the stream words and the AXI read data that the
design must give. A committed generator runs the model and writes ten
cases, and the bench replays each case at the pins and compares every word.
The model follows the specification and the interface note, never the RTL.
Two more cases, ``deadline`` and ``deadline_commit``, lie outside the
specification and the model's range, and the bench checks only the frame
structure there.

Reference model
---------------

The model is the Python package ``model/cedrela`` (Python 3.11, standard
library only).

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``correlator``
     - sample levels, the wipeoff table, channel state and the NCO step, tap
       line, partial sums, accumulator bank with written and saturated flags
   * - ``core``
     - epoch control: staged channel writes and ``CORE_CTRL`` applied at
       epoch boundaries, priming, active channels in F1 and F2, restart,
       core reset, frame building, the log of code word fetches
   * - ``phase``
     - the CORDIC of the phase estimator
   * - ``stream``
     - correlation and status words
   * - ``sequencer``
     - slot schedule to sample tags (antenna, blank, block start)
   * - ``registers``
     - address map and register constants
   * - ``device``
     - the pins: AXI4-Lite responses and read data, sample runs, resets,
       DMA, and the timing windows described below
   * - ``program``
     - test operations and their file format
   * - ``signal``
     - test signals: GPS C/A codes, random memory codes, BOC(1,1), carrier
       with a phase per antenna, two-bit quantizer

The model processes samples one by one. Catch-up rounds are not modelled,
because they give the same result as two single rounds (specification,
Catch-up rounds). The self-test checks that claim on random channel states.

The model has no clock. It places every operation in a window of sample
numbers instead. An operation that follows "wait for sample A" happens
between sample A and A plus the cost of the accesses issued since the wait.
We count one sample for a fabric register access, three for a core access,
a quarter sample for each ``clk_fab`` cycle waited, and the pulse length for
a reset. These costs are generous, so the window bounds the real arrival at
the core. The model uses the window to decide which epoch a write lands in,
in which block the sequencer stops, and which block start begins epoch 0
after a core reset.

The model refuses a program whose outcome the documents leave open, or
whose outcome depends on timing finer than the window. It refuses:

- a channel or ``CORE_CTRL`` write less than 100 samples from an epoch
  boundary while samples flow, and ``CORE_STATUS`` reads there are not
  compared
- ``CORE_CTRL.restart`` while samples flow, unless every sample at which it
  may act lies inside one block, clear of the block's first and last sample.
  We take it to act between the rounds of the samples 4 before and 4 after
  its window, which allows for rounds up to 4 samples behind the pins, and
  refuse it within 100 samples after a mode change, where they may lag more.
  A case may instead state the sample right after whose round the restart
  acts, as found by simulating the RTL. That sample must lie in the window,
  and the window may then span a block boundary.
- a channel that moves (carrier frequency or code rate not 0) through a
  restart while samples flow, in any later epoch until its carrier phase,
  code phase and ``CODE_CTRL`` are written again, because the count of
  samples that it skips is not fixed
- a sequencer stop whose window, shifted by the tag latency, touches a block
  boundary
- a core reset whose release window holds a block start, once channels are
  used after it
- any reset within the first block of an epoch, and a restart there with the
  sequencer stopped, because the last dump of the previous epoch may or may
  not have been done. A restart in that block while samples flow abandons
  only the new epoch, and the previous epoch's frame comes.
- a staged write to a channel 4 to 7 that would apply at the start of an F2
  epoch
- an enable written again to an enabled channel without a ``CODE_CTRL``
  write
- a code word written while its channel is enabled
- an antenna whose only block in the epoch was a priming block
- a steady code read (below) within 100 samples of a fetch on its code
  SRAM, or steady reads in both modes
- a sequencer start after a sample-domain reset without a restart
- a wait for a word count after a loss, a stall or a reset

Read data that depends on exact timing (the result FIFO level, the sample
FIFO high-water mark, interrupt bits still in flight, ``CORE_STATUS`` near a
boundary) is marked not to be compared. The generator asks for a compare
wherever it expects a fixed value, and the model stops with an error if the
value is not fixed.

Case files
----------

A case is a folder ``tests/cases/<case>`` holding ``ops.hex``,
``samples.hex``, ``stream.hex`` and ``expect.txt``. The files have no header
line.

``ops.hex`` holds one operation a line, ``KK AAAAAAAA BBBBBBBB CCCCCCCC`` in
hex, run in order by the bench's AXI master.

.. list-table::
   :header-rows: 1

   * - KK
     - operation
   * - ``01``
     - AXI4-Lite write of B to address A. C[1:0] is the expected BRESP. When
       C[8] is 1, C[7:4] is the write strobe, otherwise the strobe is
       ``1111``.
   * - ``02``
     - AXI4-Lite read of address A. B is the expected RDATA and C[1:0] the
       expected RRESP. C[4] set skips the data compare, and C[5] set skips
       the response compare too. C[6] set marks a steady code read.
   * - ``03``
     - wait until sample A of the current run has been presented at the pins
   * - ``04``
     - wait A ``clk_fab`` cycles
   * - ``05``
     - pulse the reset of domain A (0 fabric, 1 core, 2 sample), asserted C
       ps after the next ``clk_fab`` rising edge and held B ns
   * - ``06``
     - DMA ``tready``: A = 0 always ready, 1 held low, 2 random with
       probability B / 256 per cycle from seed C
   * - ``07``
     - wait until A stream words in total have been taken
   * - ``08``
     - the next sequencer start begins the next run of ``samples.hex``
   * - ``09``
     - read address A, pulse ``rst_core_n`` for B ns starting C cycles after
       the read is accepted, and expect SLVERR
   * - ``0F``
     - end, waiting at most A us for the remaining frames

Every run, the first included, is announced by ``08`` before the
``SMP_CTRL`` write that starts it.

``samples.hex`` holds one line per sample with two hex digits. Bits 3:0 are
``{smp_i[1:0], smp_q[1:0]}`` and bits 5:4 the antenna that ``ant_sel`` must
show for the sample. A line ``100`` separates two runs. A run ends at the
end of the block in which the program stops the sequencer, or, when the
program resets the sample domain, at the sample it waited for before the
reset. Sample timing at the pins is as in the interface note (Sample domain
registers). Slot 0 never uses antenna 0, so the bench sees every start.

``stream.hex`` holds one 64-bit word a line, ``F DDDDDDDDDDDDDDDD`` with
``tlast`` in F. The model writes every frame in full, with the lost, reset
and overrun bits at 0. Received frames are matched in order by the channel
and epoch fields of their status words. For the deadline case the generator
writes the frames itself, with zero correlation words and offsets.

``expect.txt`` holds ``key value`` lines.

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``tag_latency``
     - ``SMP_CTRL`` tag latency of every run in the case
   * - ``channels``
     - channels in the widest frame
   * - ``frames``, ``words``, ``runs``, ``samples``
     - counts of the other files, a guard against a case written in part
   * - ``smp_ppm``
     - sample clock offset, 0 in every case here but ``deadline`` and
       ``deadline_commit``
       (15,000,000, a clock 16 times too fast)
   * - ``optional_frame``
     - one line per frame (numbered from 0 in ``stream.hex``) that a reset
       in the program may drop or cut
   * - ``min_cut_frames``, ``max_cut_frames``
     - bounds on the received frames closed by an overrun or reset status
       word
   * - ``min_lost``, ``max_lost``
     - bounds on the received status words with the lost flag
   * - ``toggles``
     - core clock switches that the program makes at least
   * - ``core_resets``
     - ``rst_core_n`` pulses in the program
   * - ``figure_first_frame``, ``figure_last_frame``,
       ``figure_channel_samples``
     - the throughput figure, below
   * - ``status_only``
     - 1 to compare only the channel, epoch, mode, saturated, reset and
       overrun fields of status words, and no throughput figure
   * - ``deadline_cuts``
     - 1 when an overrun word may close a frame without a DMA stall

Cases
-----

The cases are written by ``python3 model/gen_cases.py`` from the top of the
repository in about 16 s. The generator is seeded, and two runs give the same
files. Each case also checks its own model output, for example that the BOC
channel peaks at the prompt tap.

.. list-table::
   :header-rows: 1

   * - case
     - shows
     - design review
     - samples
     - words
     - operations
   * - ``workload``
     - F1, 32 channels on C/A codes, throughput figure
     -
     - 2,736
     - 1,920
     - 1,238
   * - ``f2``
     - F2, 16 channels, codes of 1 to 4,096 chips
     -
     - 2,480
     - 720
     - 474
   * - ``switch``
     - nine F1/F2 changes at the minimum epoch, channels 4 to 7, core
       resets in F2 at five phases
     - R1, R6, R7, R8, R9
     - 6,576
     - 3,360
     - 352
   * - ``resets``
     - each domain reset alone in mid-traffic, an access right after each
       release
     - R5, R6, R10
     - 6,536
     - 600
     - 225
   * - ``registers``
     - every register, code load and read-back, strobe and address errors,
       an eight-slot schedule
     -
     - 1,472
     - 90
     - 784
   * - ``stalls``
     - DMA held off one, two and three epochs, frames of every length
     - R2, R9, R10
     - 5,936
     - 3,240
     - 336
   * - ``boc``
     - a 4,092-chip BOC(1,1) code peaks at the prompt tap
     - R3
     - 1,456
     - 90
     - 414
   * - ``saturation``
     - saturated entries and flags, then phase offsets from prompt sums of
       tens
     -
     - 6,272
     - 255
     - 129
   * - ``code_reads``
     - code reads in a run, never held up away from a fetch
     -
     - 1,456
     - 120
     - 292
   * - ``deadline``
     - the packer's deadline with reads in flight, outside the
       specification
     -
     - 30,720
     - 300
     - 20
   * - ``deadline_commit``
     - the packer's deadline in a channel's commit, outside the
       specification
     -
     - 30,720
     - 570
     - 27
   * - ``restarts``
     - a restart four samples into an epoch with eight channels, then one
       while a frame of 32 channels is written, then restarts in the core
       cycle of an epoch's last round (F2 and F1) and of the round that
       opens an epoch (F2), the kept frames whole
     -
     - 6,912
     - 2,880
     - 593

At 68 ns a sample and about 150 ns a core access, the model's cases end in
the simulator between 181 us (``code_reads``) and 669 us (``restarts``), 4.4
ms together. The deadline cases take 120 and 122 us. Code loads take most of
the workload's time (1,024 words).

workload
~~~~~~~~

Thirty-two channels track PRN 1 to 32 with C/A codes, Dopplers within 4.5
kHz and random code phases. Six signals are strong (60 to 63 dB-Hz) and the
rest weak (42 to 50 dB-Hz), well above a live sky so that one 40-block epoch
gives usable phases. Each satellite has its own carrier phase at each antenna,
from a 0.5 m square of antennas and a random direction. A quarter of the
channels use quarter-chip spacing. Four slots of 10 blocks give every
antenna 10 blocks an epoch. The run gives four frames of 480 words, then
the interrupt, stream and sample status are read once the stream is idle.
The generator checks that the strong channels' offsets are close to the
antenna geometry. The median error is 4,873 of 65,536, mostly from the
eight-sector wipeoff, whose bias changes between the antennas' blocks.

f2
~~

The core starts in F2 with epochs of 48 blocks and reference antenna 2.
Sixteen channels (0 to 3 of every slice) use codes of 1, 32, 33, 64, 100,
127, 255, 300, 511, 700, 1,000, 1,023 and 4,096 chips, to cover the code
fetch at the word and code-length wraps, with one BOC channel at half-chip
spacing. In the second epoch a carrier frequency, a ``CODE_CTRL`` (priming
in F2) and the reference antenna are changed. The DMA takes words at random
with probability 160/256.

switch
~~~~~~

All 32 channels run on short codes while ``CORE_CTRL.mode`` changes at
every boundary of nine 40-block epochs, five in F1 and four in F2. The
first eight changes fall within 25,600 core cycles. Every F1 frame after an
F2 epoch carries channels 4 to 7, which must resume from their held state.
Each F1 bank is drained during an F2 epoch, the packer's worst case, and no
frame may be cut. The interrupt status then shows no sample drop and no
overrun. Five core resets follow in F2, at 0, 4.25, 8.4, 11 and 14.5 ns
after a ``clk_fab`` edge. The first comes with the sequencer stopped, and
the others in mid-traffic, each after a restart into F2. The bench watches
the core clock for the high and low times.

resets
~~~~~~

Eight channels run in F1. With the DMA holding a whole frame, ``rst_fab_n``
is pulsed after an odd number of core and sample handshakes, the case in
which a one-sided reset would make a spurious transfer. The first access
after the release reads a channel register, which must still hold its
value. The held frame is lost and marked optional. A carrier change then
shows that the handshake works. Next, with the stream stalled, a code read
is accepted and ``rst_core_n`` pulsed two cycles later. The read must get
SLVERR, and the frame on the pins must end with the beat that was presented
and a reset status word with ``tlast``. After the reset the registers read
their reset values, codes are kept, and the channels are set up again.
Last, ``rst_smp_n`` is pulsed in mid-traffic. ``SMP_STATUS`` must read 0
right after the release, and a restart on realigned channels gives a new
run whose frames must match.

registers
~~~~~~~~~

Every register is written and read back: fabric registers, slot registers,
``CORE_CTRL`` (restart reads 0), 6 registers of all 32 channels
(``CODE_RATE`` bit 31 reads 0), and three code words of every channel.
Writes to read-only registers are ignored. Partial strobes get SLVERR and
change nothing. Fourteen unmapped addresses get DECERR and read 0. A short
run then uses eight slots with a zero length, blanks below the minimum and
above 8, and the largest tag latency (15), and reads code words of a
channel while it fetches.

stalls
~~~~~~

Thirty-two channels run with frames of 480 (F1), 240 (F2), 105 (seven
channels) and 15 words (one channel). Each hold starts 100 samples before an
epoch boundary, so that it covers whole packing periods.

- One epoch: the frame waits in the FIFO and nothing is lost.
- Two epochs: the second frame is cut after two channels by an overrun word
  with ``tlast``.
- Three epochs: one cut frame as above, then a skipped epoch, and the next
  status word carries the lost flag.

The generator predicts these counts from the room rule in the interface
note (Result FIFO) and writes them as exact bounds: two cut frames and one
lost flag. The first frame is an F1 bank drained during an F2 epoch.

boc
~~~

One strong signal carries a random 4,092-chip code with a BOC(1,1)
subcarrier. Channel 0 tracks it with the BOC replica at quarter-chip
spacing, channel 9 at half-chip spacing, and channel 1 with a plain replica.
The generator checks that channels 0 and 9 peak at the prompt tap and that
the plain replica gives at most 0.4 of that at the prompt tap. The model
gives 761, 816 and 184. ``CORE_CTRL`` is written with 5 blocks, which
must read back as 5 and act as 40.

saturation
~~~~~~~~~~

The samples are the code itself at full scale (3 + 3j or -3 - 3j), with an
epoch of 250 blocks of which 240 are on antenna 1. Four channels on the
code with carrier phases in sectors 0, 4, 7 and 3 saturate I high, I low, Q
high and Q low, and a fifth channel on another code does not saturate. The
status words must show the saturated flags, and the missing flag for
antennas 0 and 3.

A second run covers the other end of the range. A CORDIC that takes the
prompt sums as they are loses the low bits of small sums in the shifts (8 +
0j gives 805 instead of 0), so step 1 of the phase estimation scales both
parts by the same power of 2. After a restart with the sequencer stopped,
the run uses four slots of 10 blocks with 8 blanks at the same tag latency
(6), and each antenna sees its own fixed sample in 5 to 20% of its samples
and random ones in the rest. The saturating channels are disabled, and four
channels (7, 12, 17 and 30) with codes standing still and carriers turning
by 0 to 0.26 cycles an epoch give prompt parts of 20 to 248. The reference
antenna is 0 and then 2. The generator checks that every offset lies within
10 of the difference of the prompts' atan2 angles (the worst is 2.9). The
unscaled algorithm on the same sums is off by 9 to 511 on the 36 offsets, 55
in the median (``tests/faults/cordic_unscaled.patch``).

code_reads
~~~~~~~~~~

A code read waits for a cycle in which no channel of its code SRAM fetches.
Channels fetch when they prime and when the chip moves into another word,
so a read well away from those samples is never held, and all such reads
take the same time. We call them steady reads.

Four channels (1, 11, 18 and 27) track C/A codes in F2, and channel 11 is
the only one enabled on the first code SRAM of slice 1. In the second epoch
sixteen reads of that SRAM (code words of channels 8 to 11) fall inside one
code word of channel 11. Pauses of one to three ``clk_fab`` cycles between
them move each read to another cycle of the four-cycle round. The model
logs every fetch and refuses the case if one on that SRAM lies within 100
samples of a read's window. The bench compares the data, and every steady
read must answer in the same number of ``clk_fab`` cycles as the first. A
channel that fetched its next word in every round would hold one read in
four by a cycle.

restarts
~~~~~~~~

A restart abandons only the epoch in progress. The epoch before it took all
its samples, so its bank is kept and its frame comes, and the new epoch 0
takes the other bank (specification, Bank use and readout). A design that
starts epoch 0 in bank 0 loses that frame, or cuts it, when the completed
epoch is in bank 0. A restart whose pulse reaches epoch control in the core
cycle of an epoch's last round still lets that round go to the slices, so
the epoch completes and its frame must come whole with its own epoch
number. A restart in the cycle of the round that opens an epoch abandons
only that new epoch. The case runs on four slots of 10 blocks (antennas 1,
2, 3 and 0, blank field 0) with tag latency 0 and ``tready`` held high, and
restarts six times while samples flow.

- Eight channels (0, 5, 10, 15, 16, 21, 26 and 31) run in F1 on C/A codes,
  and the restart is written right after sample 4 of epoch 1, so it acts in
  epoch 1's first block.
- The other 24 channels are enabled in the new epoch 0 and run from its
  epoch 1. Epoch 0 after a restart is in bank 1, so the second restart
  comes 40 samples into epoch 2, while the packer writes epoch 1's frame of
  32 channels.
- A restart into F2 (``CORE_CTRL`` = 0x80010028), written right after sample
  4 of the next epoch 1, abandons it. That epoch is in bank 0, so the F2
  epoch 0 takes bank 0 and its epoch 1 bank 1.
- The fourth restart's pulse meets the last round of epoch 1, the fifth's
  the round that opens epoch 2 of the next count, both in F2.
- After a switch to F1, the sixth restart's pulse meets the last round of
  epoch 1, an F1 epoch in bank 1.

Each kept frame must come whole, then the frame of the new epoch 0 from the
next block start, none with a lost flag or an overrun word, and
``IRQ_STATUS`` after the run must read the frame bit alone. The bench
expects ten frames: epochs 0, 0, 1 and 0 in F1 (8, 8, 32 and 32 channels),
epochs 0, 1, 0, 1 and 0 in F2 (16 channels each) and epoch 1 in F1 (32
channels). The case ends at 669 us in the simulator.

Every channel stands still (carrier frequency and code rate 0) through each
restart. The samples from the restart to the next block start are not
taken, and the model places the restart only within a window of samples, so
a moving channel would leave it in an unknown state.

The model has no clock, so the times of the last three restarts come from
RTL simulations of this bench. A probe on ``restart``, ``issue`` and
``epoch_end`` was added to a scratch copy of ``epoch_control``, and each
write was moved one ``clk_fab`` cycle at a time. The bench orders AW and W
by its count of writes, so these times must be found again when an earlier
operation of the case changes. The case states each restart's sample to the
model (``acts_after``).

.. list-table::
   :header-rows: 1

   * - restart
     - operations before the write
     - write's handshake
     - pulse and round
   * - F2, last round of epoch 1 (sample 3,919)
     - ``wait_sample`` 3,919, ``wait_cycles`` 7
     - 415.601 us
     - 6 ``clk_fab`` cycles later, at 415.703 us
   * - F2, round that opens epoch 2 (sample 5,200)
     - ``wait_sample`` 5,200, ``wait_cycles`` 7
     - 502.709 us
     - 6 ``clk_fab`` cycles later, at 502.811 us
   * - F1, last round of epoch 1 (sample 6,495)
     - ``wait_sample`` 6,495, ``wait_cycles`` 3
     - 590.701 us
     - 8 ``clk_pll`` cycles later, at 590.769 us

Only one ``clk_fab`` cycle of each write meets its round. One cycle earlier
the RTL takes the restart before that round, and the case fails on it (tried
for each of the three). One cycle later each restart comes after its round,
and the case passes but no longer tests the round.

The timing also depends on the phase of ``clk_smp`` against ``clk_pll``,
which the bench fixes at 11.731 ns. With the first ``clk_smp`` edge moved in
a scratch copy of the bench to 2.5, 6.8, 11.731, 15.4, 19.8, 24.1, 28.4 and
32.9 ns, the case passed on the RTL at all eight. The F1 restart met its
round at all eight, and the two F2 restarts at four (11.731, 15.4, 28.4 and
32.9 ns), one cycle late at the others. With
``tests/faults/restart_last_round.patch`` the case failed at all eight, at
the F2 last-round restart or at the F1 one, and with
``tests/faults/restart_bank_zero.patch`` at all eight at the first restart.

With epoch 0 always in bank 0 (``tests/faults/restart_bank_zero.patch``) the
first restart gets the new epoch 0's frame with the lost flag and no frame
of the old epoch 0, and the bench stops there::

   BENCH FAIL at 240.969 us, ops.hex line 518: status word 04da5604d2260004 has lost set, but expected frame 0 (channel 0, epoch 0, 120 words) follows the previous one

With that fault acting only from the second restart on (a scratch change of
the RTL), epoch 1's frame ends after 46 words with an overrun word.

Release 2.2's RTL, and ``tests/faults/restart_last_round.patch`` on the
current RTL, toggle the bank in the cycle of an epoch's last round and fail
the case at the F2 last-round restart. The status word that comes in place
of epoch 1's frame gives epoch 0::

   BENCH FAIL at 427.017 us, ops.hex line 576: expected frame 5 (channel 0, epoch 1, 240 words) is missing, and the next status word (94a210f2815a0020) has lost clear

With that fault acting in F1 only (a scratch change of the RTL), the case
fails at the F1 restart, where the frame that comes is epoch 0's::

   BENCH FAIL at 603.936 us, ops.hex line 587: received frame of 480 words (status channel 0, epoch 0, word 41be0fb623560000) matches no expected frame from 9 on

deadline and deadline_commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within the specification the packer never reaches its deadline (Not
covered here), so this case leaves it. The sample clock runs 16 times too
fast, the sample FIFO stays full and drops samples, and on one-block slots
with 8 blanks every F2 round then takes two blanked samples. An F2 epoch
takes 1,280 core cycles, and the dumps leave the packer 4 read cycles in 32
on each slice. Only channels 24 to 31 are enabled, all in slice 3. Epoch 0
runs in F1, epoch 1 in F2 and epoch 2 in F1 again.

The packer is still on epoch 0 when epoch 2 opens, so that frame is closed
by an overrun word with ``tlast`` and the packer moves on to epoch 1. The
request for F1 reaches the core after the last round of epoch 1, and the
mode switch delays the first round of epoch 2. Slice 3 then still has reads
queued behind the last dump of epoch 1 at the deadline, and they return in
the same cycles as that dump's done pulses. The packer must let them return
before it reads the flags of epoch 1. The request's sample number (15,569,
the middle of a 16-sample window) comes from a simulation of the RTL,
because the model has no clock. A change in the core's timing can move the
window, and the case then still shows the deadline but no longer the queued
reads.

The model cannot tell which samples are dropped. With ``status_only`` the
bench compares the status words' channel, epoch, mode, saturated, reset and
overrun fields, and ``deadline_cuts`` lets the overrun word close a frame
without a DMA stall. The bench expects epoch 0 cut, then epoch 1 (channels
24 to 27) and epoch 2 (channels 24 to 31) whole, with no lost flag.

In ``deadline_commit`` the deadline falls while the packer commits a
channel. The packer must then commit the rest of that channel and close the
frame after it (specification, Result FIFO), so a cut frame holds whole
channels and the overrun word. The case is ``deadline`` with channels 16 to
22 enabled as well, 15 channels in F1 and 8 in F2. Slice 2 holds up the
frame, and meanwhile slice 3 stores channels 24 to 31 ahead, so that they
commit back to back once channel 22 is done. The request for F1 is written
at sample 12,800, well inside epoch 1, and the mux switches right after the
last round of epoch 1.

We placed the deadline with RTL simulations of this bench, with a monitor
on the packer's state added to a scratch copy. Requests at nine samples
from 10,000 to 15,450 all open epoch 2 at the same core cycle, at word 10
of channel 24's commit. At 9,500 the request comes before epoch 1 opens,
which then runs in F1, and at 15,569 it comes too late for epoch 2. Channel
24's commit starts 10 cycles before the deadline and ends 4 after it, and
channel 22's commit ends one cycle before channel 24's starts, so the
deadline can move 26 cycles earlier and still fall in a commit. On the RTL
epoch 0 is cut after 120 words (channels 16 to 22 and 24) by the overrun
word. The bench expects one cut frame, then epoch 1 (channels 16 to 19 and
24 to 27) and epoch 2 (all 15 channels) whole, with no lost flag. The run
takes 122 us.

The bench compares a cut frame only up to its closing word, and
``status_only`` masks every word but the status slots, which a part of a
channel never reaches. So the frame checker also requires that a frame
closed by overrun holds a whole number of channels before the closing word
(``tests/bench.patch``). With ``tests/faults/deadline_mid_channel.patch``
the frame of epoch 0 ends after 115 words, 10 of them from channel 24, and
the bench fails on it.

Bench checks beyond the stream
------------------------------

Besides the stream and the read data, the bench checks at the pins:

- AXI4-Lite writes in three orders (AW and W together, AW two cycles
  ahead, W two cycles ahead), with the address, data and strobe lines
  inverted once a handshake is done, and ``awready`` equal to ``wready``.
- ``SMP_STATUS``: high water, overflow and drops never fall between two
  reads unless ``SMP_CLEAR`` or ``rst_smp_n`` comes between, and high water
  is at least 1 once samples have passed since the last clear. A read is
  judged only 2.5 us after a clear or a reset, once the copy has caught up.
- Steady code reads (C[6] set, the code_reads case): the ``clk_fab``
  cycles from the address handshake to ``rvalid`` are the same for all of
  them. The case ``code_reads_bad`` marks a ``CORE_CTRL`` read as steady,
  and ``make project-checks-test`` shows the bench failing on it.
- A test-mode step where ``expect.txt`` has ``test_mode 1`` (the registers
  case): with the core held in reset and the sequencer on one-block slots,
  ``test_mode`` is set and ``ant_sel`` must change at least four times in
  96 ``scan_clk`` cycles, and only after ``scan_clk`` rises.

The registers case also reads ``IRQ_STATUS`` twice with a bit set, writes
``SMP_CTRL`` twice behind a pending ``SMP_CLEAR``, clears the sample status
inside the last block of a run, and pulses ``rst_fab_n`` after an odd number
of schedule transfers. The stalls case uses blanks of 5 and 7, so that
blocks sum an odd number of samples.

Throughput figure
-----------------

The workload prints ``FIGURE channel_msps``, the channel-samples correlated
per microsecond. For each pair of consecutive frames between
``figure_first_frame`` and ``figure_last_frame`` that both arrived whole,
the bench divides the later frame's channel-samples (channels x 16 x
``epoch_blocks``) by the time between the two frames' ``tlast`` beats, and
prints the smallest of these rates. The mean would overstate it, because the
last frame of a run is packed after the samples stop, with no dumps
competing for the accumulators, and comes early. A core that keeps pace
gives 470.6 (32 x 14.706).

Long run
--------

The case ``long_run`` is not one of the bench's runs. ``make long-run``
replays it with the same bench, at the pins: four slots of 255 blocks,
epochs of 256 blocks, a mode switch at every epoch boundary (100 in all) and
a sample clock 500 ppm fast. The bench reads the high-water field of
``SMP_STATUS`` and clears it every 10 epochs. The run fails on a drop, on a
window whose high water exceeds 22, or when the second half of the run
reaches a higher level than the first half by more than a small margin. It is the
longest slot with the minimum blank of 8, so catch-up drains 4 samples a
slot against about 2 from the fast clock and one switch.

Choices where the documents are open
------------------------------------

- An antenna has a block in an epoch when one of its blocks was dumped, that
  is when its written flag is set.
- Register fields read back as written, within their defined bits. A slot
  written with length 0 reads 0 and acts as 1, and a blank below the slot's
  minimum reads as written.

Self-test
---------

``python3 model/selftest.py`` checks the CORDIC angle table against
round(65,536 atan(2^-i) / 2 pi), phase golden values and accuracy, the
wipeoff table, a double step against two single steps, saturation, the
address map, the slot limits, and one frame end to end. With one CORDIC
angle changed by 1 it fails on the table and on the golden values.

Interrupt events and the ID revision
------------------------------------

The bench in ``tb/`` is release 2.0's and stays as it is. Its changes for
the mode interrupt and the ``ID`` revision are ``tests/bench.patch``, which
``make src`` applies to a copy of the sources, and every bench run uses
that copy. The patched bench takes its cases from the ``tests/cases``
folder beside its own ``tb`` folder, and ``tests/cases/README.rst`` gives
the two new operations (``0A``, a read that compares only the bits the model can
predict, and ``0B``, which waits for an interrupt, aims a clearing write at
the event's rise and reads the bit set and then clear) and the key
``min_same_cycle_clears``.

.. list-table::
   :header-rows: 1

   * - run
     - adds
   * - switch
     - ``IRQ_ENABLE`` = 0x20; at each of the nine mode switches ``irq``
       rises, bit 5 reads 1, a write of 1 clears it and it reads 0. From
       the third switch the clearing write is aimed at the event's own
       rise, and at least one must land there (four did). After each core
       reset in F2, bit 4 reads 1 and bit 5 reads 0. On the RTL,
       ``switch_tb`` also sees ``irq`` rise 5 or 6 ``clk_fab`` edges after
       the core's mode register changes, and never for a change under
       ``rst_core_n``.
   * - resets
     - a second run in F2 in which each reset is applied alone with an
       access in the first cycle after it: after ``rst_fab_n`` bit 5 reads
       0 at once, 40 cycles later and once the link is back; after
       ``rst_core_n`` bit 4 reads 1, bit 5 reads 0 and ``CORE_STATUS.mode``
       reads F1; after ``rst_smp_n`` bit 5 keeps its value
   * - registers
     - ``ID`` reads 0xCED0C017; ``IRQ_ENABLE`` takes 0x2A and 0x3F
   * - f2, stalls, long run
     - the last ``IRQ_STATUS`` read expects bit 5, since these runs change
       mode

Sign-off's own mutants reach only the clear's decode of the new logic, so
five faults of the top's configuration break it in ``rtl/`` (the link
qualifier dropped, the two stages always equal, bit 5 never cleared, bit 5
never enabled, revision 0), and the bench must fail on each. Of 22 such
changes tried by hand on release 2.1's copy, two were not caught. ``core_ready``
stuck at 1 in the qualifier differs from the design only when a core reset
follows an F2-to-F1 switch by one ``clk_fab`` cycle, which the pins cannot
time; ``mode_seen`` without its reset is flushed by the synchronizer within
two cycles of a fabric reset, while the qualifier masks the change. Both
stay listed here as surviving mutants.

Faults
------

Each ``[[fault]]`` of the top's sign-off configuration plants a patch from
``tests/faults`` in a copy of the project, writes the bench copy again
(``make src``) and must make the bench fail. Besides the five above, three
put back a fault that release 2.1's RTL had: epoch 0 always in bank 0
after a restart (``restart_bank_zero``, caught by ``restarts``), the
packer's deadline closing the frame inside a channel's commit
(``deadline_mid_channel``, caught by ``deadline_commit``), and the prompt
sums taken into the CORDIC unscaled (``cordic_unscaled``, caught by the
second run of ``saturation``). A ninth, ``restart_last_round``, puts back
release 2.2's bank toggle in the cycle of an epoch's last round, and
``restarts`` fails on it. Sign-off's faults check passed 9 of 9 in run
r26.

Not covered here
----------------

- Only the deadline cases fill the sample FIFO, and they read no status, so
  drops and the overflow flag are only read as 0.
- The cases check the stream and the registers, not the FIFO level during
  catch-up rounds.
- Within the specification the packer's deadline (still on epoch n at the
  first round of epoch n + 2) cannot be reached. A packing pass takes at
  most 1,329 core cycles in the model's cases, and an epoch takes at least
  1,920 (F2, blocks of 12 rounds). Only the deadline cases reach it, with a
  sample clock 16 times too fast, and check the frames' status fields and
  that a cut falls after whole channels. No case pulses ``rst_fab_n`` while the packer reads.
- In the deadline case the stale answers of slice 3 show only because the
  first one has its lowest bit at 0 and so drops a channel from the frame.
  Stale answers whose bits were all 1 would shift only correlation words,
  which that case does not compare. The packer tells stale answers from
  new ones by its count of reads in flight alone; answers carry no tag.
