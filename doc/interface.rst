Cedrela-CORR interface
======================

This note gives what is seen at the pins of Cedrela-CORR and of the correlator
slice: ports, registers, the result stream, and the outcome wherever two
requests meet on one address or resource. The bench and the reference model
are written from it. Clock rates, budgets and the algorithm are in the
specification.

Top ports
---------

Every input and output is registered next to its edge of the die, except the
clocks, the resets, ``test_mode``, ``scan_en`` and the scan chain ends.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_pll``
     - in
     -
     - core clock in F1, 117.645 MHz
   * - ``clk_fab``
     - in
     -
     - fabric and AXI clock, 58.82 MHz, ``clk_pll`` / 2 with rising edges
       aligned; core clock in F2
   * - ``clk_smp``
     - in
     -
     - sample clock, 14.706 MHz, forwarded with the samples
   * - ``rst_fab_n``, ``rst_core_n``, ``rst_smp_n``
     - in
     - none
     - domain resets, active low, asserted asynchronously
   * - ``s_axil_*``
     - both
     - clk_fab
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``
     - both
     - clk_fab
     - AXI4-Stream master of results
   * - ``irq``
     - out
     - clk_fab
     - level interrupt
   * - ``smp_i[1:0]``, ``smp_q[1:0]``
     - in
     - clk_smp
     - 2-bit samples, bit 1 is the sign (1 negative), bit 0 the magnitude
       (0 for 1, 1 for 3)
   * - ``ant_sel[1:0]``
     - out
     - clk_smp
     - antenna select to the RF switch driver
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - scan_clk
     - scan shift clock, shift enable, test mode
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - both
     - scan_clk
     - chains 0 to 7 in the slices (two each, slice 0 first), 8 core,
       9 fabric, 10 sample domain

``s_axil_awprot`` and ``s_axil_arprot`` are ignored. Samples are read at the
rising edge of ``clk_smp``. ``ant_sel`` changes after the rising edge of
``clk_smp``.

AXI4-Lite behaviour
-------------------

The slave serves one request at a time. A write needs both AW and W, which
may come in any order. Both are taken together, in one cycle, once both are
valid, with ``s_axil_awready`` and ``s_axil_wready`` high. The response
comes at least one cycle after acceptance and is held until taken. The next
request is accepted only after the response has been taken.

When a write and a read are both waiting with the slave idle, the write is
taken first. Software must not rely on this order.

Responses:

.. list-table::
   :header-rows: 1

   * - case
     - response
     - effect
   * - mapped register, full-word write or any read
     - OKAY (``00``)
     - as the register says
   * - ``s_axil_wstrb`` other than ``1111``
     - SLVERR (``10``)
     - none
   * - core-domain address while the core domain is in reset, including a
       request accepted before the reset
     - SLVERR
     - none. A request answered before the reset reaches the fabric side
       gets OKAY and has taken effect.
   * - unmapped address
     - DECERR (``11``)
     - none; reads return 0

An unmapped address gets DECERR whatever the strobe. A partial strobe on a
mapped address gets SLVERR, read-only registers included. Reads of a
write-only field return 0. Full-word writes to read-only registers are
ignored and answered OKAY.

While ``rst_fab_n`` is asserted and for the two ``clk_fab`` cycles of its
release, every ready output is low and no response is driven.

Register map
------------

Addresses are byte addresses. Registers are 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
   * - ``0x0000``
     - ``ID``
     - fab
     - RO
   * - ``0x0004``
     - ``IRQ_STATUS``
     - fab
     - RW1C
   * - ``0x0008``
     - ``IRQ_ENABLE``
     - fab
     - RW
   * - ``0x000C``
     - ``STREAM_STATUS``
     - fab
     - RO
   * - ``0x0010``
     - ``SMP_CTRL``
     - fab, applied in smp
     - RW
   * - ``0x0014``
     - ``SMP_STATUS``
     - smp, copied to fab
     - RO
   * - ``0x0018``
     - ``SMP_CLEAR``
     - fab, applied in smp
     - WO
   * - ``0x0020`` + 4 n, n = 0 to 7
     - ``SLOTn``
     - fab, applied in smp
     - RW
   * - ``0x0100``
     - ``CORE_CTRL``
     - core
     - RW
   * - ``0x0104``
     - ``CORE_STATUS``
     - core
     - RO
   * - ``0x1000`` + 32 c + 4 r, c = 0 to 31, r = 0 to 5
     - channel register r of channel c
     - core (slice c / 8, channel c mod 8)
     - RW
   * - ``0x8000`` + 512 c + 4 w, w = 0 to 127
     - code word w of channel c
     - core (code SRAM)
     - RW

Every other address is unmapped.

Fabric registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``ID``
     - 31:8
     - ``0xCED0C0``
     -
     - block identifier
   * -
     - 7:4
     - revision
     - 1
     - design revision: 0 in release 2.0, 1 from release 2.1
   * -
     - 3:0
     - taps
     - 7
     - code taps per channel
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - 0
     - frame
     - 0
     - a word with ``tlast`` was taken by the stream
   * -
     - 1
     - overrun
     - 0
     - a frame was cut, or an epoch skipped, for want of FIFO space
   * -
     - 2
     - sample_drop
     - 0
     - the sample FIFO was full and a sample was dropped
   * -
     - 3
     - saturation
     - 0
     - a channel with the saturated flag was written to the result FIFO
   * -
     - 4
     - core_reset
     - 0
     - the core domain was reset while its link was up (not at power-up)
   * -
     - 5
     - mode
     - 0
     - the mode of the current epoch (``CORE_STATUS.mode``) changed: the
       first epoch of a new mode has begun (release 2.1)
   * - ``STREAM_STATUS``
     - 9:0
     - level
     - 0
     - words in the result FIFO as seen from the read side, 0 to 517
   * -
     - 16
     - core_in_reset
     - 1
     - the core domain is in reset

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``. An event that arrives in the
same cycle as a write of 1 to its bit sets the bit.

The ``mode`` bit (release 2.1) lets software rewrite the channel registers
for a new mode during the first epoch of that mode, since those writes
apply at the next epoch boundary. ``CORE_STATUS.mode`` reaches the fabric
domain through a two-flop synchronizer and two more ``clk_fab`` stages, so
the bit is set on the 4th or 5th rising edge of ``clk_fab`` after the core's
mode changes, and ``irq`` follows one edge later. A change counts only while
the link to the core domain is up and was up one cycle before. Hence:

* a fabric reset alone never sets the bit, although its stages restart at 0
  while the core stays in F2;
* a core reset in F2 sets ``core_reset`` (bit 4), as in release 2.0, and
  never sets ``mode``, although the core's mode returns to F1. Once the link
  is up again, ``CORE_STATUS.mode`` reads 0 and the next switch to F2 sets
  the bit again;
* a sample reset does not touch the bit.

Sample domain registers
~~~~~~~~~~~~~~~~~~~~~~~

``SMP_CTRL`` and ``SLOT0`` to ``SLOT7`` are held in the fabric domain. A
write to ``SMP_CTRL`` sends all of them together to the sample domain
through a request and acknowledge handshake, so the sequencer never sees a
mix of old and new fields. Writes to ``SLOTn`` alone take effect with the
next ``SMP_CTRL`` write. An ``SMP_CTRL`` write while ``rst_smp_n`` is
asserted is kept and sent after the release.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``SMP_CTRL``
     - 0
     - run
     - 0
     - sequencer runs
   * -
     - 7:4
     - tag_latency
     - 0
     - samples between ``ant_sel`` and the tag, 0 to 15
   * -
     - 10:8
     - last_slot
     - 0
     - slots 0 to last_slot are used, in order, then repeat
   * - ``SLOTn``
     - 1:0
     - antenna
     - 0
     - antenna of the slot
   * -
     - 7:4
     - blank
     - 0
     - samples blanked at slot start, raised to the slot's minimum
   * -
     - 15:8
     - length
     - 0
     - slot length in 16-sample blocks, 0 read as 1
   * - ``SMP_STATUS``
     - 6:0
     - high_water
     - 0
     - highest sample FIFO level seen, 0 to 64
   * -
     - 8
     - overflow
     - 0
     - sticky, a sample was dropped
   * -
     - 31:16
     - drops
     - 0
     - samples dropped, saturating at 65535
   * - ``SMP_CLEAR``
     - 0
     - clear
     -
     - write 1 to clear ``SMP_STATUS``

The minimum blank of a slot of L blocks is 2 + 2 ceil(L / 125), that is 4 up
to 125 blocks, 6 up to 250 and 8 above. The largest blank is 8: larger
values read back as written but act as 8.

A new schedule sent while the sequencer runs takes effect at the next start
of slot 0. Clearing run stops the sequencer at the end of the current
block, and ``ant_sel`` then returns to 0. Setting run starts it at the next
``clk_smp`` edge after the command arrives.

Sample timing: let s be the rising edge of ``clk_smp`` after which
``ant_sel`` first shows the antenna of slot 0, and L the tag latency. Sample
n of the run is the one captured at edge s + 1 + L + n, and ``ant_sel``
shows the antenna of sample n just before edge s + 1 + n. Sample 0 is the
first of slot 0. ``ant_sel`` is 0 while the sequencer is stopped, so a test
whose slot 0 is not antenna 0 sees the start at the pins.

``SMP_STATUS`` is a copy that the sample domain refreshes at least every
16 ``clk_smp`` cycles. It reads 0 while ``rst_smp_n`` is asserted.

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``CORE_CTRL``
     - 15:0
     - epoch_blocks
     - 40
     - blocks per epoch, values below 40 act as 40
   * -
     - 16
     - mode
     - 0
     - requested mode, 0 F1, 1 F2
   * -
     - 18:17
     - ref_antenna
     - 0
     - reference antenna of the phase offsets
   * -
     - 31
     - restart
     - 0
     - write 1: the next block start begins epoch 0; reads 0
   * - ``CORE_STATUS``
     - 0
     - mode
     - 0
     - mode of the current epoch
   * -
     - 1
     - waiting
     - 1
     - no epoch has started since the last restart or reset
   * -
     - 31:16
     - epoch
     - 0
     - count of the current epoch

The fields of ``CORE_CTRL`` take effect at the next epoch boundary. After a
core reset, and after a restart, the first sample with the block-start tag
begins epoch 0 with the newest fields. Samples before it are discarded.
After a core reset epoch 0 takes accumulator bank 0. After a restart it
takes the bank of the epoch that the restart abandons or, between epochs,
the bank that the last epoch did not take, so that a completed epoch still
gives its frame (specification, Bank use and readout).

Channel registers
~~~~~~~~~~~~~~~~~

Channel c lies in slice c / 8 as its channel c mod 8. Writes are staged and
applied together at the next epoch boundary, before the first sample of the
epoch. Writes to channels 4 to 7 during an F2 epoch apply at the start of
the next F1 epoch. A read returns the last value written, and 0 after a
core reset.

.. list-table::
   :header-rows: 1

   * - r
     - name
     - bits
     - meaning
   * - 0
     - ``CARR_FREQ``
     - 31:0
     - carrier phase step per sample, 2^32 is one cycle
   * - 1
     - ``CARR_PHASE``
     - 31:0
     - carrier phase at the first sample of the epoch
   * - 2
     - ``CODE_RATE``
     - 30:0
     - sub-chip phase step per sample, 2^32 is one sub-chip; bit 31 reads 0
   * - 3
     - ``CODE_PHASE``
     - 31:0
     - sub-chip phase at the first sample of the epoch
   * - 4
     - ``CODE_CTRL``
     - 11:0
     - chip index
   * -
     -
     - 13:12
     - sub-chip index
   * -
     -
     - 16
     - spacing, 0 half chip, 1 quarter chip
   * -
     -
     - 17
     - BOC(1,1) replica
   * -
     -
     - 31:20
     - code length minus 1 (1 to 4,096 chips)
   * - 5
     - ``CHAN_CTRL``
     - 0
     - enable

A register that was not written since the last epoch boundary keeps the
running state: phases and indices go on from where the NCOs left them. A
write to ``CARR_PHASE``, ``CODE_PHASE`` or ``CODE_CTRL`` replaces the
running value at the boundary.

Code memory
~~~~~~~~~~~

Word w of channel c holds chips 32 w to 32 w + 31, chip 32 w + b in bit b.
Loads and reads wait for a free cycle of the code SRAM. A code may be
changed only while its channel is disabled. A word written while its
channel runs is used from some sample after the write, and which one is not
defined.

Result stream
-------------

Each epoch gives one frame. The frame holds, for every active channel in
ascending channel number, 2 x TAPS correlation words and one status word.
``tlast`` is set on the frame's last word. An epoch with no active channel
gives no frame. A channel is active in an epoch when it is enabled during
the epoch and, in F2, its number mod 8 is below 4.

Correlation word w of a channel, w = 0 to 2 TAPS - 1, holds entries 2 w in
bits 63:32 and 2 w + 1 in bits 31:0. Entry e is antenna e / TAPS and tap
e mod TAPS, so antennas come in order 0 to 3. An entry is the accumulated
I in bits 31:16 and Q in bits 15:0, two's complement. Tap 0 is the earliest
replica, and tap TAPS / 2 (3) is the prompt tap.

Status word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:48
     - offset1
     - phase of antenna (ref + 1) mod 4 minus that of the reference
   * - 47:32
     - offset2
     - the same for antenna (ref + 2) mod 4
   * - 31:16
     - offset3
     - the same for antenna (ref + 3) mod 4
   * - 15:11
     - channel
     - channel number
   * - 10:6
     - epoch
     - epoch count mod 32
   * - 5
     - mode
     - 1 for an F2 epoch
   * - 4
     - saturated
     - an entry of this channel saturated in this epoch
   * - 3
     - missing
     - an antenna had no block in this epoch, its entries and offsets are 0
   * - 2
     - lost
     - set in the first status word written after an epoch skipped for want
       of FIFO space
   * - 1
     - reset
     - the frame was closed because of a core reset
   * - 0
     - overrun
     - the frame was cut for want of FIFO space

Offsets are 16-bit angles, 65,536 to a cycle. An overrun word has zero
offsets and gives the first channel left out, the epoch and the mode. A
reset word is zero but for ``reset``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - code SRAM port
     - fetch for correlation, AXI load or read
     - the fetch wins; the AXI access waits for a cycle without a fetch.
       A fetch needs at most one cycle per channel per round, so an AXI
       access waits at most one round in F1. In F2 the port of code SRAM 0
       can be busy in every cycle only while four channels all refill, which
       lasts at most two rounds.
   * - accumulator SRAM port A
     - dump read, packer read
     - the dump wins; the packer read waits. The packer reads only the
       completed bank and the dump only the current one, so they never meet
       on one address.
   * - accumulator SRAM port B
     - dump write
     - one writer. A dump writes an address at most six cycles after reading it,
       and no second dump of that address starts within a block.
   * - result FIFO
     - packer write when full
     - the packer never waits. It writes a channel only with room for its
       15 words and a closing word, and opens a frame only with a free
       end-of-frame entry. Otherwise an open frame is closed at once by an
       overrun word, and an epoch with no open frame is skipped whole.
   * - result FIFO
     - read when empty
     - ``m_axis_tvalid`` stays low.
   * - sample FIFO
     - write when full
     - the sample is dropped, drops counts it and overflow is set.
   * - epoch boundary
     - mode request, ``CORE_CTRL`` fields, channel writes
     - all that arrived before the first round of the new epoch apply to it;
       a write arriving later applies at the following boundary.
   * - AXI4-Lite
     - write and read waiting together
     - the order is free.
   * - core domain reset
     - AXI request to a core register not answered before the reset
     - SLVERR, no effect.
   * - fabric domain reset
     - AXI request
     - not accepted; a request accepted before the reset is dropped with the
       rest of the fabric state.
   * - sample domain reset
     - samples at the pins
     - not written to the FIFO.
   * - core domain reset
     - stream with an open frame
     - the beat on the pins is held until taken, then a status word with
       reset and ``tlast`` closes the frame, then the FIFO is emptied.
   * - fabric domain reset
     - frame being packed
     - the packer drops the rest of that epoch and writes nothing until the
       first word of the next whole epoch.

Slice ports
-----------

The slice is hardened once and placed four times. Every input and output is
registered at its edge. All ports are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - core clock, core reset already synchronized
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - both
     - two scan chains
   * - ``sample_valid``
     - in
     - one cycle per round
   * - ``sample_i``, ``sample_q``, ``sample_antenna``, ``sample_blank``
     - in
     - the round's sample and tags
   * - ``sample_double``
     - in
     - catch-up round of two blanked samples
   * - ``sample_epoch_start``, ``sample_block_end``, ``sample_epoch_end``
     - in
     - the round is the first of an epoch, the last of a block, the last of an
       epoch
   * - ``sample_bank``, ``sample_mode``
     - in
     - accumulator bank and mode of the round's epoch
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata``
     - in
     - channel register request, address {channel, register}
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - one-cycle answer, read data valid with it
   * - ``code_valid``, ``code_write``, ``code_addr[9:0]``, ``code_wdata``
     - in
     - code memory request, address {channel, word}
   * - ``code_done``, ``code_rdata``
     - out
     - one-cycle answer
   * - ``acc_valid``, ``acc_addr[8:0]``
     - in
     - accumulator read, address {bank, channel, antenna, tap}
   * - ``acc_rvalid``, ``acc_rdata``
     - out
     - answers in request order
   * - ``status_epoch_done``, ``status_epoch_bank``
     - out
     - one-cycle pulse once the last dump of an epoch is written, and its
       bank

A request on ``cfg`` or ``code`` is held for one cycle, and the next one
comes only after the answer. The top keeps at most four accumulator reads
unanswered. Tap 7, which no channel uses, reads the flags of a bank and
channel: bit 0 active, bit 1 saturated, bits 7:4 one written flag for each
antenna.
