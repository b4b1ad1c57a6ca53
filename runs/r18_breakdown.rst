r18: power and cells of release 1.3 by group and by cause
==========================================================

Before base 2 changes anything, this run splits the power of release 1.3 on
the sign-off workload (bench run ``workload``, f1, typical corner, 8.5 ns)
into groups of cells, and counts the placed cells by kind and the repair
buffers by what put them in. ``make breakdown`` does this from sign-off's power
table (``power/instances.tsv`` of the run) and from a list of the cells of
every database that the layout went through, taking each cell's cause from
the step where it first appears and from its name. The runs read were
``corr_slice`` (make signoff of r17, slice of release 1.2) and
``cedrela_corr_eco`` (r17, the top of release 1.3); the script was run on
those build folders before the ECO's targets left the Makefile. The groups
add up to each of sign-off's power figures within 0.0001 mW.

Power
-----

.. list-table::
   :header-rows: 1

   * - group
     - slice (mW)
     - top (mW)
   * - four slices, from their sign-off
     - 
     - 54.539 (70.4%)
   * - flip-flops
     - 8.678 (63.6%)
     - 13.720 (17.7%)
   * - clock tree buffers
     - 3.683 (27.0%)
     - 8.920 (11.5%)
   * - clock gates, clock mux cells
     - 0.163
     - 0.032
   * - combinational logic
     - 0.470
     - 0.087
   * - repair buffers, all causes
     - 0.416
     - 0.165
   * - hold buffers
     - 0.012
     - 0.010
   * - SRAMs
     - 0.211
     - 0.036
   * - tie cells, diodes
     - 0.000
     - 0.000
   * - total (leakage in it)
     - 13.635 (0.008)
     - 77.508 (0.037)

Flip-flops and their clock are nine tenths of each level's own power, and
nearly all of it is in flops that no clock gate stops:

- In the slice, the 1,276 flops outside the RTL's clock gates take
  6.42 mW (5.0 uW each) and their clock network 3.64 mW; the 5,096 behind
  the gates take 2.26 mW (0.44 uW each). The ungated ones lie in
  ``u_nco_update`` (346 flops, 1.90 mW), ``u_dump_engine`` (241, 1.11 mW),
  ``u_code_fetch`` (184, 0.84 mW), ``u_acc_port`` (146, 0.69 mW) and the
  accumulators' own control (``u_partial_sums`` 126, ``u_channel_state``
  113).
- At the top, the 2,252 core-clock flops take 10.59 mW (4.70 uW each) and
  their 407 clock cells 7.27 mW, 78% of the top's own 22.97 mW. The top has
  two clock gates, both in the clock mux. ``u_result_packer`` alone holds
  1,457 flops and 6.82 mW.

Repair buffers, timing and hold repair, and ties together take 3% of the
slice's power and under 1% of the top's.

Cells
-----

.. list-table::
   :header-rows: 1

   * - kind
     - slice
     - top
   * - flip-flops
     - 6,372
     - 4,278
   * - combinational logic
     - 7,090
     - 15,142
   * - clock tree, clock gates, clock mux cells
     - 1,127 + 88
     - 845 + 2 + 6
   * - repair buffers (ports and slice outputs included)
     - 4,151
     - 5,638
   * - hold buffers
     - 363
     - 557
   * - tie cells
     - 1,071
     - 1,393
   * - antenna diodes
     - 14
     - 914
   * - placed standard cells
     - 20,276
     - 28,775

The top's count is the flow's 28,725 with the 41 cells of the hold ECO, the
7 of the antenna ECO and the 2 of the clock mux ECO.

.. list-table:: Repair buffers by cause
   :header-rows: 1

   * - cause
     - slice
     - top
   * - fanout (``fanoutN``)
     - 327
     - 459
   * - slew (``load_slewN``)
     - 34
     - 257
   * - load (``max_capN``)
     - 0
     - 65
   * - timing, repair at the floorplan and after the tree
     - 867
     - 1,539
   * - placement, kept by timing-driven global placement
     - 2,715
     - 2,994
   * - ports, scan ports, slice outputs
     - 208
     - 324

Findings
--------

- The placement group is the one the flow's logs give no count for, only
  an area (GPL-0107, +5.71% and -0.42% in the slice). The placer's
  timing-driven passes buffer and size as repair_design does, so these are
  the trees that the fanout limit asks for: Liberty's ``default_max_fanout``
  is 8, and the slice's floorplan DEF holds 483 nets with more loads, among
  them ``scan_en`` (6,462), the core reset (2,250) and a hundred selects
  of 127 loads, which alone need about 3,560 buffers at a fanout of 8.
  Trial layouts of the slice to detailed routing, on 4 threads, showed
  this. With the placer keeping nothing (``GPL_KEEP_OVERFLOW = 0``) the
  slice came to 20,859 cells, and with timing-driven placement off to
  20,410, against 20,276 in release 1.2. With the placer keeping nothing and
  synthesis's buffers removed at the floorplan, repair_design put in 3,752
  buffers for 492 fanout, 72 slew and 53 load violations (20,354 cells).
  Every buffer of this group answers a limit, so the group stays.
- The timing group's first 813 buffers (slice; 785 at the top) came from
  the stock timing repair at the floorplan, which runs on wire-load
  estimates and saw 2,249 failing endpoints in the slice (1,339 at the
  top). Placement took most of them out again. Base 2 removes synthesis's
  buffers at the floorplan instead (``REMOVE_ABC_BUFFERS = 1``), which
  gave 19,998 cells and 245 hold buffers in the same trial.
- Ties: every flop without a reset has its reset pin tied, 4,121 of them in
  the slice, which placement serves from shared ties of up to eight loads
  (693 ``tiehi``). The 378 ``tielo`` cells each hold one SRAM pin (BIST
  inputs, write enables). The router keeps a tie of their own for block
  pins and reset pins, against a neighbour's switching flipping them
  (RSZ-9970), and its tie sharing removed none of them
  (``share_tie_cells -max_fanout 8`` after repair_design, RSZ-9491: 0
  removed). A sharing script written for the trial merged 423 of them after
  repair_design, and the tree step split 415 of them again (RSZ-9912: too
  many pins or too much wire). The kit has no scan flop without a reset
  pin, so the ties stay as the router leaves them.
- Power can only come down where flops stop toggling their clock: clock
  gates at the top, and in the slice for the ungated units above.
  Repair, hold and tie cells hold under 0.5 mW of either level.
