.. Written by scripts/clock_table_rst.py (make clock-table STAGE=final) in run r19.

Stage final, timed flat with the sign-off extraction of each level, by corner.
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
     - 0.319
     - 0.322
     - 0.124
     - 0.126
   * - ``clk_fab``
     - f1, f2
     - flops
     - 1050
     - 2.273
     - 2.659
     - 0.941
     - 1.083
   * - ``clk_fab``
     - f1, f2
     - SRAM clock pins
     - 2
     - 2.301
     - 2.361
     - 0.943
     - 0.993
   * - ``clk_fab``
     - f1, f2, shift
     - clock mux flops
     - 5
     - 0.332
     - 0.333
     - 0.154
     - 0.154
   * - ``clk_smp``
     - f1, f2
     - flops
     - 966
     - 1.537
     - 1.967
     - 0.623
     - 0.876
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
     - 29768
     - 2.249
     - 3.388
     - 0.924
     - 1.460
   * - ``scan_clk``
     - shift
     - SRAM clock pins
     - 20
     - 2.713
     - 3.062
     - 1.120
     - 1.323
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
     - 27752
     - 2.726
     - 3.366
     - 1.130
     - 1.429
   * - ``clk_core`` from ``clk_fab``
     - f2
     - flops
     - 27752
     - 2.687
     - 3.327
     - 1.135
     - 1.434
   * - ``clk_core`` from ``clk_pll``
     - f1
     - SRAM clock pins
     - 18
     - 2.798
     - 3.040
     - 1.175
     - 1.292
   * - ``clk_core`` from ``clk_fab``
     - f2
     - SRAM clock pins
     - 18
     - 2.759
     - 3.001
     - 1.180
     - 1.297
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
     - 0.516
     - 0.219
     - 0.516
     - 0.219
     - 1.016
     - 0.455
   * - u_slice0
     - 0.343
     - 0.144
     - 0.343
     - 0.144
     - 0.343
     - 0.144
   * - u_slice1
     - 0.343
     - 0.144
     - 0.343
     - 0.144
     - 0.343
     - 0.144
   * - u_slice2
     - 0.343
     - 0.144
     - 0.343
     - 0.144
     - 0.343
     - 0.144
   * - u_slice3
     - 0.343
     - 0.144
     - 0.343
     - 0.144
     - 0.343
     - 0.144
   * - across all
     - 0.640
     - 0.299
     - 0.640
     - 0.299
     - 1.139
     - 0.535

F2 agreement of ``clk_core`` and ``clk_fab`` at crossing flops, the largest difference over every register pair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register pairs
     - Earlier arrival
     - Later arrival
     - Difference
   * - slow
     - 2806
     - 2.315
     - 2.905
     - 0.590
   * - fast
     - 2806
     - 0.948
     - 1.210
     - 0.262

