.. Written by scripts/clock_table_rst.py (make clock-table STAGE=mux_eco) in run r17.

Stage mux_eco, timed flat with the sign-off extraction of each level, by corner.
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
     - 0.423
     - 0.424
     - 0.169
     - 0.171
   * - ``clk_fab``
     - f1, f2
     - flops
     - 1050
     - 2.203
     - 2.571
     - 0.926
     - 1.076
   * - ``clk_fab``
     - f1, f2
     - SRAM clock pins
     - 2
     - 2.215
     - 2.249
     - 0.933
     - 0.949
   * - ``clk_fab``
     - f1, f2, shift
     - clock mux flops
     - 5
     - 0.360
     - 0.361
     - 0.158
     - 0.159
   * - ``clk_smp``
     - f1, f2
     - flops
     - 966
     - 1.272
     - 1.741
     - 0.533
     - 0.764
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
     - 1.988
     - 3.346
     - 0.837
     - 1.448
   * - ``scan_clk``
     - shift
     - SRAM clock pins
     - 20
     - 2.599
     - 3.068
     - 1.103
     - 1.335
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
     - 2.679
     - 3.429
     - 1.098
     - 1.462
   * - ``clk_core`` from ``clk_fab``
     - f2
     - flops
     - 27740
     - 2.570
     - 3.320
     - 1.069
     - 1.432
   * - ``clk_core`` from ``clk_pll``
     - f1
     - SRAM clock pins
     - 18
     - 2.834
     - 3.151
     - 1.167
     - 1.348
   * - ``clk_core`` from ``clk_fab``
     - f2
     - SRAM clock pins
     - 18
     - 2.725
     - 3.042
     - 1.137
     - 1.318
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
     - 0.589
     - 0.278
     - 0.590
     - 0.278
     - 1.197
     - 0.527
   * - u_slice0
     - 0.349
     - 0.143
     - 0.350
     - 0.143
     - 0.350
     - 0.143
   * - u_slice1
     - 0.349
     - 0.143
     - 0.349
     - 0.143
     - 0.350
     - 0.143
   * - u_slice2
     - 0.350
     - 0.143
     - 0.349
     - 0.143
     - 0.349
     - 0.143
   * - u_slice3
     - 0.350
     - 0.143
     - 0.349
     - 0.143
     - 0.349
     - 0.143
   * - across all
     - 0.750
     - 0.363
     - 0.750
     - 0.363
     - 1.358
     - 0.612

F2 agreement of ``clk_core`` and ``clk_fab`` at crossing flops, the largest difference over every register pair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register pairs
     - Earlier arrival
     - Later arrival
     - Difference
   * - slow
     - 2257
     - 2.221
     - 3.010
     - 0.788
   * - fast
     - 2257
     - 0.927
     - 1.220
     - 0.294

