.. Written by scripts/spare_table.py (make spare-table STAGE=final) in run r26, on the final layouts of commit 1fb0fb6.

Spare cells of release 2.3
==========================

The groups of spare cells on each level's final layout, with the place of
each group's lower left corner in um from the die's origin. The integration
notes say how they are tied and how a metal-only ECO uses them.

.. list-table:: Spare cells of corr_slice by kind, 34 groups
   :header-rows: 1

   * - Kind
     - In each group
     - In all
   * - ``sg13g2_a21oi_1``
     - 1
     - 34
   * - ``sg13g2_a22oi_1``
     - 1
     - 34
   * - ``sg13g2_buf_2``
     - 1
     - 34
   * - ``sg13g2_inv_2``
     - 2
     - 68
   * - ``sg13g2_nand2_1``
     - 2
     - 68
   * - ``sg13g2_nor2_1``
     - 2
     - 68
   * - ``sg13g2_o21ai_1``
     - 1
     - 34
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 34
   * - ``sg13g2_tielo``
     - 4
     - 136
   * - ``sg13g2_xor2_1``
     - 1
     - 34

.. list-table:: Spare groups of corr_slice, lower left corner
   :header-rows: 1

   * - Group
     - Cells
     - Ties
     - x (um)
     - y (um)
   * - 0
     - 12
     - 4
     - 87.36
     - 306.18
   * - 1
     - 12
     - 4
     - 285.12
     - 306.18
   * - 2
     - 12
     - 4
     - 492.96
     - 306.18
   * - 3
     - 12
     - 4
     - 685.44
     - 306.18
   * - 4
     - 12
     - 4
     - 890.88
     - 306.18
   * - 5
     - 12
     - 4
     - 86.40
     - 502.74
   * - 6
     - 12
     - 4
     - 286.56
     - 502.74
   * - 7
     - 12
     - 4
     - 487.68
     - 502.74
   * - 8
     - 12
     - 4
     - 685.44
     - 502.74
   * - 9
     - 12
     - 4
     - 890.40
     - 502.74
   * - 10
     - 12
     - 4
     - 83.04
     - 706.86
   * - 11
     - 12
     - 4
     - 295.68
     - 706.86
   * - 12
     - 12
     - 4
     - 485.28
     - 706.86
   * - 13
     - 12
     - 4
     - 687.84
     - 706.86
   * - 14
     - 12
     - 4
     - 887.52
     - 706.86
   * - 15
     - 12
     - 4
     - 90.24
     - 903.42
   * - 16
     - 12
     - 4
     - 276.96
     - 907.20
   * - 17
     - 12
     - 4
     - 488.64
     - 907.20
   * - 18
     - 12
     - 4
     - 693.60
     - 903.42
   * - 19
     - 12
     - 4
     - 888.96
     - 903.42
   * - 20
     - 12
     - 4
     - 85.92
     - 1103.76
   * - 21
     - 12
     - 4
     - 295.20
     - 1107.54
   * - 22
     - 12
     - 4
     - 484.80
     - 1107.54
   * - 23
     - 12
     - 4
     - 687.36
     - 1107.54
   * - 24
     - 12
     - 4
     - 892.32
     - 1107.54
   * - 25
     - 12
     - 4
     - 93.12
     - 1300.32
   * - 26
     - 12
     - 4
     - 292.80
     - 1304.10
   * - 27
     - 12
     - 4
     - 489.12
     - 1304.10
   * - 28
     - 12
     - 4
     - 694.08
     - 1304.10
   * - 29
     - 12
     - 4
     - 890.88
     - 1304.10
   * - 30
     - 12
     - 4
     - 87.84
     - 1500.66
   * - 31
     - 12
     - 4
     - 891.84
     - 1504.44
   * - 32
     - 12
     - 4
     - 86.88
     - 1704.78
   * - 33
     - 12
     - 4
     - 890.88
     - 1704.78

.. list-table:: Spare cells of cedrela_corr by kind, 31 groups
   :header-rows: 1

   * - Kind
     - In each group
     - In all
   * - ``sg13g2_a21oi_1``
     - 1
     - 31
   * - ``sg13g2_a22oi_1``
     - 1
     - 31
   * - ``sg13g2_buf_2``
     - 1
     - 31
   * - ``sg13g2_inv_2``
     - 2
     - 62
   * - ``sg13g2_nand2_1``
     - 2
     - 62
   * - ``sg13g2_nor2_1``
     - 2
     - 62
   * - ``sg13g2_o21ai_1``
     - 1
     - 31
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 31
   * - ``sg13g2_tielo``
     - 4
     - 124
   * - ``sg13g2_xor2_1``
     - 1
     - 31

.. list-table:: Spare groups of cedrela_corr, lower left corner
   :header-rows: 1

   * - Group
     - Cells
     - Ties
     - x (um)
     - y (um)
   * - 0
     - 12
     - 4
     - 88.32
     - 1905.12
   * - 1
     - 12
     - 4
     - 294.24
     - 1901.34
   * - 2
     - 12
     - 4
     - 490.56
     - 1901.34
   * - 3
     - 12
     - 4
     - 682.56
     - 1905.12
   * - 4
     - 12
     - 4
     - 891.84
     - 1901.34
   * - 5
     - 12
     - 4
     - 1091.04
     - 1905.12
   * - 6
     - 12
     - 4
     - 1295.04
     - 1901.34
   * - 7
     - 12
     - 4
     - 1489.92
     - 1901.34
   * - 8
     - 12
     - 4
     - 1691.52
     - 1905.12
   * - 9
     - 12
     - 4
     - 1888.32
     - 1897.56
   * - 10
     - 12
     - 4
     - 2085.12
     - 1905.12
   * - 11
     - 12
     - 4
     - 2291.52
     - 1901.34
   * - 12
     - 12
     - 4
     - 2491.68
     - 1901.34
   * - 13
     - 12
     - 4
     - 2690.40
     - 1905.12
   * - 14
     - 12
     - 4
     - 2892.00
     - 1905.12
   * - 15
     - 12
     - 4
     - 3086.40
     - 1905.12
   * - 16
     - 12
     - 4
     - 3287.52
     - 1905.12
   * - 17
     - 12
     - 4
     - 3487.20
     - 1905.12
   * - 18
     - 12
     - 4
     - 3694.56
     - 1905.12
   * - 19
     - 12
     - 4
     - 890.88
     - 2105.46
   * - 20
     - 12
     - 4
     - 1086.72
     - 2097.90
   * - 21
     - 12
     - 4
     - 1288.32
     - 2101.68
   * - 22
     - 12
     - 4
     - 1490.88
     - 2101.68
   * - 23
     - 12
     - 4
     - 1693.92
     - 2101.68
   * - 24
     - 12
     - 4
     - 1884.48
     - 2105.46
   * - 25
     - 12
     - 4
     - 2085.60
     - 2105.46
   * - 26
     - 12
     - 4
     - 2284.80
     - 2105.46
   * - 27
     - 12
     - 4
     - 2488.32
     - 2101.68
   * - 28
     - 12
     - 4
     - 2689.44
     - 2105.46
   * - 29
     - 12
     - 4
     - 2891.04
     - 2105.46
   * - 30
     - 12
     - 4
     - 3084.48
     - 2105.46
