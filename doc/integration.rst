Integration notes
=================

These notes are for the chip team that places Cedrela-CORR next to the CPU
subsystem and the RF front end. The block is delivered as one hardened top
with four copies of a hardened slice inside it.

Views
-----

``make`` builds both levels to GDS and writes the hand-off views. We deliver,
for each level:

- the routed database as DEF, and the GDS with the slices merged in
- LEF of the top, and of the slice for reference
- Liberty views at the slow (1.08 V, 125 C), typical and fast corners, each
  written from its own session
- the final netlist and SPEF per corner
- the constraints of the three modes: ``constraints/cedrela_corr_f1.sdc``,
  ``cedrela_corr_f2.sdc`` and ``cedrela_corr_shift.sdc``, which source the
  shared files beside them

Figures that rest on the SRAMs' Liberty models are estimates until the
memories are characterized in the chip's own corners.

Clocks
------

- ``clk_pll`` (117.645 MHz) and ``clk_fab`` (58.82 MHz) come from one
  synthesizer, with rising edges aligned within 0.3 ns at our pins. The
  constraints take this as inter-clock uncertainty. If the chip cannot hold
  the alignment, core-to-fabric paths are not met as constrained.
- ``clk_smp`` comes with the samples and is unrelated to the other two.
- ``scan_clk`` is used in shift only. ``test_mode`` must be static in
  mission mode, since its muxes in the clock roots are not glitch-free.
- The core clock is made inside the block by a glitch-free mux. The chip
  need not balance anything to it. ``clk_fab``'s insertion inside the block
  is padded at its root and reaches the fabric flops at 2.1 to 2.6 ns at the
  slow corner, which the fabric side of the chip should allow for at the
  AXI ports.

Resets
------

The three resets are active low and may be asserted at any time, in any
order. Each is released inside the block by its own synchronizer. A reset
of one domain alone is safe in mid-traffic; the specification's Resets
section says what each does. After ``rst_core_n`` the channels are disabled
and must be configured again; codes in the code SRAMs are kept.

Pins
----

The north edge carries AXI4-Lite, AXI4-Stream, ``irq`` and the resets, in the
order of the CPU subsystem's port list. The south edge carries ``smp_i``,
``smp_q``, ``clk_smp``, ``ant_sel``, ``clk_pll`` and ``clk_fab``. Scan is on
the west edge. Port budgets are those of the specification: 6.8 ns outside
for AXI4-Lite and ``irq``, 7.6 ns for the stream, samples 3 to 27 ns after
``clk_smp`` at the pin, and ``ant_sel`` 27 ns before the next ``clk_smp``
edge at the pin.

Power
-----

The block uses TopMetal2 for its power grid and exposes its supply pins
there. Static IR drop is shared out as 1.0% for the top and 2.0% for each
slice, so the chip's own grid may take what is left of its budget.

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
