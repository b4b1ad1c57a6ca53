.. Written by scripts/boundary_compare.py (make boundary-check STAGE=final) in run r26.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - pins judged
     - largest difference (ns)
     - worst flat (ns)
     - worst view (ns)
   * - f1
     - fast
     - hold
     - 170
     - -0.021
     - +0.058
     - +0.057
   * - f1
     - fast
     - setup
     - 0
     - +0.000
     - +4.596
     - +4.590
   * - f1
     - slow
     - hold
     - 11
     - +0.012
     - +0.342
     - +0.339
   * - f1
     - slow
     - setup
     - 0
     - +0.000
     - +0.781
     - +0.795
   * - f2
     - fast
     - hold
     - 170
     - -0.021
     - +0.058
     - +0.057
   * - f2
     - fast
     - setup
     - 0
     - +0.000
     - +10.721
     - +10.716
   * - f2
     - slow
     - hold
     - 11
     - +0.012
     - +0.342
     - +0.339
   * - f2
     - slow
     - setup
     - 0
     - +0.000
     - +8.240
     - +8.222
   * - shift
     - fast
     - hold
     - 169
     - -0.021
     - +0.058
     - +0.057
   * - shift
     - fast
     - setup
     - 0
     - +0.000
     - +17.473
     - +17.467
   * - shift
     - slow
     - hold
     - 11
     - +0.012
     - +0.342
     - +0.339
   * - shift
     - slow
     - setup
     - 0
     - +0.000
     - +15.025
     - +15.007
