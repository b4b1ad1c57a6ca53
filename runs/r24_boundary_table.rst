.. Written by scripts/boundary_compare.py (make boundary-check STAGE=final) in run r24.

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
     - 159
     - -0.026
     - +0.115
     - +0.114
   * - f1
     - fast
     - setup
     - 0
     - +0.000
     - +4.514
     - +4.511
   * - f1
     - slow
     - hold
     - 1
     - +0.003
     - +0.407
     - +0.404
   * - f1
     - slow
     - setup
     - 0
     - +0.000
     - +0.584
     - +0.570
   * - f2
     - fast
     - hold
     - 159
     - -0.026
     - +0.115
     - +0.114
   * - f2
     - fast
     - setup
     - 0
     - +0.000
     - +10.639
     - +10.636
   * - f2
     - slow
     - hold
     - 1
     - +0.003
     - +0.407
     - +0.404
   * - f2
     - slow
     - setup
     - 0
     - +0.000
     - +8.137
     - +8.129
   * - shift
     - fast
     - hold
     - 159
     - -0.026
     - +0.115
     - +0.114
   * - shift
     - fast
     - setup
     - 0
     - +0.000
     - +17.400
     - +17.398
   * - shift
     - slow
     - hold
     - 1
     - +0.003
     - +0.407
     - +0.404
   * - shift
     - slow
     - setup
     - 0
     - +0.000
     - +14.888
     - +14.881
