.. Written by scripts/boundary_compare.py (make boundary-check STAGE=final) in run r14.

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
     - 136
     - -0.022
     - +0.085
     - +0.084
   * - f1
     - fast
     - setup
     - 0
     - +0.000
     - +4.597
     - +4.591
   * - f1
     - slow
     - hold
     - 0
     - +0.000
     - +0.588
     - +0.586
   * - f1
     - slow
     - setup
     - 3
     - +0.020
     - +0.117
     - +0.112
   * - f2
     - fast
     - hold
     - 136
     - -0.022
     - +0.085
     - +0.084
   * - f2
     - fast
     - setup
     - 0
     - +0.000
     - +10.722
     - +10.716
   * - f2
     - slow
     - hold
     - 0
     - +0.000
     - +0.588
     - +0.586
   * - f2
     - slow
     - setup
     - 0
     - +0.000
     - +8.297
     - +8.278
   * - shift
     - fast
     - hold
     - 137
     - -0.022
     - +0.085
     - +0.084
   * - shift
     - fast
     - setup
     - 0
     - +0.000
     - +17.438
     - +17.433
   * - shift
     - slow
     - hold
     - 0
     - +0.000
     - +0.588
     - +0.586
   * - shift
     - slow
     - setup
     - 0
     - +0.000
     - +14.931
     - +14.912
