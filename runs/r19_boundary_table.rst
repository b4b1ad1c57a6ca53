.. Written by scripts/boundary_compare.py (make boundary-check STAGE=final) in run r19.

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
     - 167
     - -0.026
     - +0.155
     - +0.154
   * - f1
     - fast
     - setup
     - 0
     - +0.000
     - +4.738
     - +4.735
   * - f1
     - slow
     - hold
     - 0
     - +0.000
     - +0.689
     - +0.686
   * - f1
     - slow
     - setup
     - 0
     - +0.000
     - +1.031
     - +1.034
   * - f2
     - fast
     - hold
     - 167
     - -0.026
     - +0.155
     - +0.154
   * - f2
     - fast
     - setup
     - 0
     - +0.000
     - +10.863
     - +10.860
   * - f2
     - slow
     - hold
     - 0
     - +0.000
     - +0.689
     - +0.686
   * - f2
     - slow
     - setup
     - 0
     - +0.000
     - +8.619
     - +8.612
   * - shift
     - fast
     - hold
     - 167
     - -0.026
     - +0.155
     - +0.154
   * - shift
     - fast
     - setup
     - 0
     - +0.000
     - +17.589
     - +17.586
   * - shift
     - slow
     - hold
     - 0
     - +0.000
     - +0.689
     - +0.686
   * - shift
     - slow
     - setup
     - 0
     - +0.000
     - +15.333
     - +15.326
