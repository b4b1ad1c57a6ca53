.. Written by scripts/boundary_compare.py (make boundary-check STAGE=final) in run r11.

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
     - 171
     - -0.089
     - +0.059
     - +0.141
   * - f1
     - fast
     - setup
     - 0
     - +0.000
     - +4.673
     - +4.744
   * - f1
     - slow
     - hold
     - 3
     - -0.079
     - +0.450
     - +0.527
   * - f1
     - slow
     - setup
     - 3
     - -0.104
     - +0.381
     - +0.441
   * - f2
     - fast
     - hold
     - 169
     - -0.089
     - +0.059
     - +0.141
   * - f2
     - fast
     - setup
     - 0
     - +0.000
     - +10.798
     - +10.869
   * - f2
     - slow
     - hold
     - 3
     - -0.079
     - +0.450
     - +0.527
   * - f2
     - slow
     - setup
     - 0
     - +0.000
     - +8.468
     - +8.541
   * - shift
     - fast
     - hold
     - 171
     - -0.089
     - +0.059
     - +0.141
   * - shift
     - fast
     - setup
     - 0
     - +0.000
     - +17.485
     - +17.556
   * - shift
     - slow
     - hold
     - 3
     - -0.079
     - +0.450
     - +0.527
   * - shift
     - slow
     - setup
     - 0
     - +0.000
     - +15.088
     - +15.161
