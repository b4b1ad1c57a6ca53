r10: sign-off of the closing layouts
====================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
4420944 (run r11): ``signoff run`` of ``corr_slice``, then of
``cedrela_corr``, each in f1, f2 and shift at the slow (1.08 V, 125 C),
typical and fast (1.32 V, -40 C) corners. Both end in SIGNOFF PASS::

    SIGNOFF PASS corr_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cedrela_corr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The checkout lies outside the project's usual place, so the lock check had
nothing to compare with there (N/A); ``signoff lock`` in the project passes.
Record is N/A because the run wrote ``runs/signoff.csv``.

Timing
------

Worst slack in ns, from sign-off's own extraction at each corner. The three
worst paths of every mode and corner are in ``r10_worst_paths``.

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow: f1 / f2 / shift
     - hold, fast: f1 / f2 / shift
     - hold, slow: f1 / f2 / shift
   * - corr_slice
     - +0.706 / +8.956 / +16.775
     - +0.040 / +0.040 / +0.040
     - +0.168 / +0.168 / +0.168
   * - cedrela_corr
     - +0.438 / +4.794 / +6.133
     - +0.090 / +0.090 / +0.075
     - +0.365 / +0.365 / +0.313

The slice's worst setup path is the NCO update's adder
(``u_nco_update/add_carrier_phase`` to ``step_carrier_phase``); its worst
hold paths end at the code SRAMs' data inputs. The top's worst setup path
runs from a slice's ``cfg_rdata`` through the register block's read mux.

Hold ECO
--------

The top's list ``eco/cedrela_corr_hold_shift.txt`` holds the nine slice
inputs whose hold slack, flat across the slices, lay under 0.05 ns in the
boundary check of the base layout (two scan inputs of ``u_slice0`` at
-0.047 ns in shift, ``u_slice1/acc_addr[6]`` at -0.001 ns, six more under
0.05 ns). The final stage put 11 delay cells in front of them
(``flow/common/eco_hold.tcl``) and routed the eleven split nets again with
0 violations. The routed top after the ECO is proved equal to the RTL
(``make top-equivalence EQ_STAGE=final``, exit 0), and sign-off's timing,
electrical and routing checks pass on it, as above. Two earlier lists of
this series, taken from sign-off's hold report in shift (1 and then 20
endpoints between the status handshake and ``u_axil_regs/drops``), became
void when later layout changes removed those misses at their cause.

Power, IR drop, layout
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - corr_slice
     - cedrela_corr
   * - power (typical corner)
     - 13.50 mW
     - 76.98 mW, the four slices' 13.5 mW each among it
   * - static IR drop, worst rail
     - 0.032% (0.38 mV)
     - 0.083% (0.99 mV)
   * - IR limit of the level
     - 2.0%
     - 1.0%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - die
     - 929.76 x 1,750.14 um
     - 3,829.92 x 2,211.30 um (8,469,102 um2, goal at most 8,500,000)
   * - placed standard cells
     - 19,949
     - 28,886 of its own
   * - synthesized cells
     - 14,492
     - 20,962

The power figure's switching activity comes from the bench's sustained
workload run (587 us of 32 channels at 14.706 MS/s), simulated without cell
delays, so glitch power is left out; sign-off reads that activity itself.
The drop is static, with each level's supplies fed ideally at its pins
(TopMetal1 for the slice, TopMetal2 for the top), so the top's 0.083% and
each slice's 0.032% add to at most 0.12%, against 3% in all.

Verification figures of the same run: channel throughput 470.588
channel-samples per us; line and branch coverage 97.4% and 97.7% in the
slice, 97.8% and 97.4% at the top; mutants killed 100% (slice) and 28 of 30
(top), control mutants 85% and 100%. The top's two survivors, as sign-off
names them: ``outstanding[3] == 3'd0`` stuck at 1 in the packer's start
condition (``rtl/result_packer.sv``), and
``u_slice1.u_channel_state.g_running[3].need_next_value`` stuck at 1.
