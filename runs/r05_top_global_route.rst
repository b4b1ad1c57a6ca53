r05: the top's global route
===========================

Layout scripts of commit 7f318a9.

The first global routes failed. In every variant the south strip's fence
still held after global placement, so the legalizer kept every clock and
repair buffer of the strip's nets outside it, most of them 2 mm away in the
north strip, and about 250 nets between the strips became about 900 wires
across the slice row.

.. list-table::
   :header-rows: 1

   * - variant
     - global route
   * - buffers allowed in all channels
     - 9.8% of the die above 100%: cells in different channels, nets across
       slices
   * - plain channels
     - 40.5% above 100%, 942 nets across 210 tracks
   * - plain, TopMetal1 open over the slices
     - 43.2% above 100%, 1,047 nets across 495 tracks
   * - as above, fence removed after global placement
     - 0.0% above 100%; 226 nets cross; detailed routing 915 violations, 0
       after 14 rounds

The slice's abstract now leaves TopMetal1 open between its supply straps,
and the fence goes once global placement is done. The south strip also
overflowed along the sample FIFO at 14 rows; it now has 20.

Not met: global routing still ends with 12,222 tracks over capacity on 4,364
gcell edges of the adjusted capacity, on Metal2 and TopMetal1 at the slice
row's edges, with no area above 100%. Detailed routing ends clean, but the
rule of no overflow before detailed routing is not held, and the item stands
in ``signoff/pending``.
