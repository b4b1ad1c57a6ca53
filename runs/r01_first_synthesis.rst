r01: first synthesis and the size of TAPS
=========================================

Commit d5678da, ``make ci`` in a clean checkout, synthesis at the slow
corner with the flow SDC of each level (f1, 8.5 ns).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - plan
   * - corr_slice
     - 14,319
     - 6,370
     - 702,607 (with 3 SRAMs)
     - 16,000 instances
   * - cedrela_corr, own logic
     - 18,387
     - 4,128
     - 3,949,147 (with 4 slices, 2 SRAMs)
     - 13,000 instances

TAPS stays at 7. The plan allows 5 to 7 once 8 is ruled out by the result
FIFO, and 7 comes nearest 16,000 placed instances a slice: placement (r02)
brings the slice to 18,368 instances with its repair buffers, so a smaller
TAPS would move away from the estimate only on the synthesized count.

The top is 1.4 times its estimate. By module, the unrolled pipelined CORDIC
of the phase estimator is about 5,000 cells, the packer 3,400, the sample
FIFO's 64 x 8 flops 2,900 and the result FIFO control 2,100. Only 128 phases
are needed an epoch, so the CORDIC is being rebuilt as an iterative one
together with the packer rework (run records to follow). The planned sizes in
the specification are corrected once that lands, not padded or cut to the
estimate.

Synthesis reports the slice's latest path in the code NCO
(``u_nco_update/add_code_step`` to ``step_code_phase[31]``) and the top's in
the packer, both met by its layout estimate with 0.01 ns to spare: it trades
spare time for area, so the margin is read at placement instead.
