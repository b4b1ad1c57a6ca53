Runs
====

One row per run that reached a stage worth recording. Slack is the flow's
own figure at the slow corner in f1 (with placement parasitics at placement),
unless the record says otherwise. Each row has a record of its own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - d5678da
     - corr_slice
     - synthesis
     - +0.01 (estimate)
     -
     -
     -
     -
     - 702,607
     - r01_first_synthesis
   * - r01
     - d5678da
     - cedrela_corr
     - synthesis
     - +0.01 (estimate)
     -
     -
     -
     -
     - 3,949,147 (slices as blocks)
     - r01_first_synthesis
   * - r02
     - d5678da
     - corr_slice
     - global placement
     - +0.889
     - 0.000
     - -0.651 (before repair)
     -
     -
     - 852,498
     - r02_placement
   * - r02
     - d5678da
     - cedrela_corr
     - global placement
     - -1.577
     - -22.236
     - -0.222 (before repair)
     -
     -
     - 7,248,478
     - r02_placement
   * - r03
     - 7f318a9
     - corr_slice
     - sign-off
     - +1.147
     - 0.000
     - +0.056
     - 0
     - 0
     - 1,627,210 (die)
     - r03_slice_signoff
   * - r04
     - 7f318a9
     - cedrela_corr
     - clock tree
     - +1.12
     -
     - +0.30
     -
     -
     -
     - r04_top_clock_tree
   * - r05
     - 7f318a9
     - cedrela_corr
     - detailed route
     -
     -
     -
     - 12,222 tracks
     - 0
     - 8,469,102 (die)
     - r05_top_global_route
   * - r06
     - cab07bd
     - RTL
     - long run
     -
     -
     -
     -
     -
     -
     - r06_long_run
   * - r07
     - 7f318a9
     - cedrela_corr
     - sign-off
     - +0.192
     - 0.000
     - -0.021
     - 12,222 tracks
     - 0
     - 8,469,102 (die)
     - r07_top_signoff
   * - r08
     - 7f318a9
     - both, flat
     - project checks
     - +0.624
     - 0.000
     - -0.319 (shift)
     -
     -
     -
     - r08_project_checks
   * - r09
     - 00eb3b1
     - cedrela_corr
     - global route
     - +1.011 (flow)
     - 0.000
     - +0.150 (flow)
     - 0 tracks
     - 0
     - 8,469,102 (die)
     - r09_closure
   * - r10
     - 4420944
     - corr_slice
     - sign-off
     - +0.706
     - 0.000
     - +0.040
     - 0 tracks
     - 0
     - 1,627,210 (die)
     - r10_signoff
   * - r10
     - 4420944
     - cedrela_corr
     - sign-off, after the hold ECO
     - +0.438
     - 0.000
     - +0.075
     - 0 tracks
     - 0
     - 8,469,102 (die)
     - r10_signoff
   * - r11
     - 4420944
     - both, flat
     - make signoff, whole
     - +0.381 (flat)
     - 0.000
     - +0.040 (flat)
     - 0 tracks
     - 0
     -
     - r11_make_signoff
   * - r12
     - 4420944
     - both
     - release sign-off
     - +0.438 (top)
     - 0.000
     - +0.075 (top)
     - 0 tracks
     - 0
     -
     - r12_release
   * - r13
     - 690d91e
     - both
     - make signoff, whole; vias at the LEF's resistance
     - +0.085 (top)
     - 0.000
     - +0.050 (top)
     - 0 tracks
     - 0
     - 8,469,102 (die)
     - r13_via_resistance
   * - r14
     - 232a8e8
     - both
     - antenna ECO of the top; release 1.1 sign-off
     - +0.090 (top)
     - 0.000
     - +0.050 (top)
     - 0 tracks
     - 0
     - 8,469,102 (die)
     - r14_antenna_eco
   * - r15
     - 8eea872
     - both
     - make signoff, whole, after the antenna ECO; release 1.2 sign-off
     - +0.090 (top)
     - 0.000
     - +0.050 (top)
     - 0 tracks
     - 0
     - 8,469,102 (die)
     - r15_make_signoff
   * - r16
     - 55ab9fb
     - top
     - duty study of a clock path in inverting pairs; scratch layout of the best and switch bench with delays
     -
     -
     -
     -
     -
     -
     - r16_duty_pairs
   * - r17
     - cdf5a46
     - top
     - clock mux ECO on the released top; sizes from make duty-sizes; ECO sign-off and project checks; release 1.3
     - +0.090 (top)
     - 0.000
     - +0.050 (top)
     - 0 tracks
     - 0
     - 8,469,102 (die)
     - r17_mux_eco
   * - r18
     - b839284
     - both
     - power by group and placed cells by kind and cause, release 1.3 (make breakdown)
     -
     -
     -
     -
     -
     -
     - r18_breakdown
   * - r19
     - ba9f1f2
     - both
     - base 2: both levels from the RTL with clock gates, the clock mux in the RTL and spare cells; make signoff from clean checkouts of 21c3f12 and ba9f1f2; sign-off (slow corner, f1)
     - +0.838 (slice), +1.029 (top)
     - 0.000
     - +0.033 (slice), +0.070 (top)
     - 0 tracks
     - 0
     - 1,613,152 (slice die), 8,382,240 (top die)
     - r19_base2
   * - r20
     - 9ed4b02, 8eda0c0
     - both
     - trials on base 2: downsizing after the tree at both levels (the slice to sign-off timing and power, the top to sign-off timing), the top with timing-driven placement off and with lower repair margins (cell counts); the floor of the placed-cell count of base 2's layouts (make cell-floor)
     - +0.859 (slice with downsizing), -0.661 (top with downsizing)
     -
     - +0.035 (slice with downsizing)
     -
     -
     -
     - r20_trials
   * - r21
     - b8bcc1b, 73a5292
     - both
     - release 2.0: make signoff from clean checkouts of b8bcc1b and of the tagged 73a5292 (SIGNOFF PASS at both levels, r19's final DEFs byte for byte) and signoff run --release at both levels on each build (SIGNOFF PASS); the placed-cell goal recorded without a bound
     - +0.838 (slice), +1.029 (top)
     - 0.000
     - +0.033 (slice), +0.070 (top)
     - 0 tracks
     - 0
     - 1,613,152 (slice die), 8,382,240 (top die)
     - r21_release
   * - r22
     - 057e8d0
     - cedrela_corr (ECO), both rebuilt
     - release 2.1: metal-only ECO on 2.0's final top with 28 spare cells (IRQ_STATUS bit 5, ID revision); make signoff from a clean checkout (2.0's DEFs byte for byte, SIGNOFF PASS for corr_slice, cedrela_corr and cedrela_corr-rev1) and signoff run --release of corr_slice and the ECO
     - +1.030 (top, ECO)
     - 0.000
     - +0.069 (top, ECO)
     - 0 tracks
     - 0
     - 8,382,240 (top die)
     - r22_eco
   * - r23
     - b7af7c7 to 661af75
     - cedrela_corr
     - release 2.2: the top laid out again from the RTL with release 2.1's function and the mends of the restart's bank, the deadline cut and the phase scaling; its clock, hold and antenna ECO lists written from sign-off runs of seven layouts in turn (the sample tree's scan clock and the mode synchronizer's clock delayed, hand-off constraints resolved at both corners)
     - +0.566 (top)
     - 0.000
     - +0.057 (top)
     - 0 tracks
     -
     - 8,382,240 (top die)
     - r23_top_layout
   * - r24
     - 661af75
     - both
     - release 2.2: make signoff from a clean checkout (slice DEF release 2.0's byte for byte, SIGNOFF PASS at both levels, every project check but the mode switch bench with delays) and signoff run --release at both levels
     - +0.838 (slice), +0.566 (top)
     - 0.000
     - +0.033 (slice), +0.057 (top)
     - 0 tracks
     - 0
     - 1,613,152 (slice die), 8,382,240 (top die)
     - r24_release
   * - r25
     - 81bc72f to 1fb0fb6
     - cedrela_corr
     - release 2.3: the top laid out again from the RTL with the mend of a restart in the cycle of an epoch's last round; release 2.2's clock lists kept, its hold and antenna lists set aside, and a hold list written from sign-off, boundary and flat timing runs of the new layout (sample input registers, slice 0's scan inputs, fourteen AXI4-Lite outputs)
     - +0.790 (top)
     - 0.000
     - +0.055 (top)
     - 0 tracks
     -
     - 8,382,240 (top die)
     - r25_top_layout
   * - r26
     - 1fb0fb6
     - both
     - release 2.3: make signoff from a clean checkout (slice DEF release 2.0's byte for byte, top DEF layout 4 of r25 byte for byte, SIGNOFF PASS at both levels, every project check but the mode switch bench with delays) and signoff run --release at both levels
     - +0.838 (slice), +0.790 (top)
     - 0.000
     - +0.033 (slice), +0.055 (top)
     - 0 tracks
     - 0
     - 1,613,152 (slice die), 8,382,240 (top die)
     - r26_release
