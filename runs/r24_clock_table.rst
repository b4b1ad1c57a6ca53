.. Written by scripts/clock_table_rst.py (make clock-table STAGE=final) in run r24.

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
     - 0.341
     - 0.342
     - 0.145
     - 0.145
   * - ``clk_fab``
     - f1, f2
     - flops
     - 1056
     - 2.257
     - 2.646
     - 0.975
     - 1.107
   * - ``clk_fab``
     - f1, f2
     - SRAM clock pins
     - 2
     - 2.289
     - 2.291
     - 1.001
     - 1.015
   * - ``clk_fab``
     - f1, f2, shift
     - clock mux flops
     - 5
     - 0.292
     - 0.292
     - 0.138
     - 0.142
   * - ``clk_smp``
     - f1, f2
     - flops
     - 966
     - 1.148
     - 1.636
     - 0.482
     - 0.748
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
     - 2.395
     - 3.318
     - 0.991
     - 1.405
   * - ``scan_clk``
     - shift
     - SRAM clock pins
     - 20
     - 2.643
     - 2.992
     - 1.126
     - 1.268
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
     - 2.659
     - 3.398
     - 1.105
     - 1.442
   * - ``clk_core`` from ``clk_fab``
     - f2
     - flops
     - 27753
     - 2.575
     - 3.314
     - 1.094
     - 1.431
   * - ``clk_core`` from ``clk_pll``
     - f1
     - SRAM clock pins
     - 18
     - 2.753
     - 3.072
     - 1.179
     - 1.305
   * - ``clk_core`` from ``clk_fab``
     - f2
     - SRAM clock pins
     - 18
     - 2.669
     - 2.989
     - 1.167
     - 1.294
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
     - 0.509
     - 0.221
     - 0.509
     - 0.221
     - 0.693
     - 0.297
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
     - 0.739
     - 0.337
     - 0.739
     - 0.337
     - 0.923
     - 0.414

F2 agreement of ``clk_core`` and ``clk_fab`` at crossing flops, the largest difference over every register pair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register pairs
     - Earlier arrival
     - Later arrival
     - Difference
   * - slow
     - 2716
     - 2.512
     - 3.081
     - 0.569
   * - fast
     - 2716
     - 1.086
     - 1.304
     - 0.218

