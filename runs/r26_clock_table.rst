.. Written by scripts/clock_table_rst.py (make clock-table STAGE=final) in run r26.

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
     - 0.427
     - 0.427
     - 0.184
     - 0.186
   * - ``clk_fab``
     - f1, f2
     - flops
     - 1056
     - 2.282
     - 2.648
     - 0.956
     - 1.090
   * - ``clk_fab``
     - f1, f2
     - SRAM clock pins
     - 2
     - 2.287
     - 2.306
     - 0.964
     - 0.975
   * - ``clk_fab``
     - f1, f2, shift
     - clock mux flops
     - 5
     - 0.416
     - 0.416
     - 0.203
     - 0.204
   * - ``clk_smp``
     - f1, f2
     - flops
     - 966
     - 1.423
     - 1.833
     - 0.577
     - 0.821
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
     - 29775
     - 2.625
     - 3.384
     - 1.098
     - 1.455
   * - ``scan_clk``
     - shift
     - SRAM clock pins
     - 20
     - 2.631
     - 3.058
     - 1.105
     - 1.318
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
     - 27753
     - 2.753
     - 3.486
     - 1.193
     - 1.495
   * - ``clk_core`` from ``clk_fab``
     - f2
     - flops
     - 27753
     - 2.656
     - 3.388
     - 1.161
     - 1.463
   * - ``clk_core`` from ``clk_pll``
     - f1
     - SRAM clock pins
     - 18
     - 2.846
     - 3.160
     - 1.246
     - 1.358
   * - ``clk_core`` from ``clk_fab``
     - f2
     - SRAM clock pins
     - 18
     - 2.748
     - 3.062
     - 1.214
     - 1.327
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
     - 0.492
     - 0.145
     - 0.492
     - 0.145
     - 0.520
     - 0.265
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
     - 0.732
     - 0.302
     - 0.732
     - 0.302
     - 0.760
     - 0.357

F2 agreement of ``clk_core`` and ``clk_fab`` at crossing flops, the largest difference over every register pair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register pairs
     - Earlier arrival
     - Later arrival
     - Difference
   * - slow
     - 2807
     - 2.539
     - 3.143
     - 0.603
   * - fast
     - 2807
     - 0.964
     - 1.249
     - 0.285

