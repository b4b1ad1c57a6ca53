r02: both levels placed on their floorplans
===========================================

Commit d5678da. The slice by ``make ci`` in a clean checkout, the top by
``make top-check SLICE_VIEW_STAGE=place`` in the same checkout, with the
slice's views written from its placed database.

Slice
-----

- Die 929.76 x 1,750.14 um, core 920.16 x 1,735.02 um, from ``size.tcl`` on
  the synthesized netlist at 52% (cells and macros 828,578 um2 in 459 rows).
- 18,368 placed instances with 3 SRAMs, after 317 repair buffers and the
  removal of 3,510 tie cells.
- Utilization 51.9% at the floorplan, 53% after repair.
- Setup slack +0.889 ns, TNS 0, at the slow corner in f1 with placement
  parasitics. Hold before repair -0.651 ns.
- The floorplan check passes: utilization, pin sides, macros with pins
  facing the logic and their keep-outs, two scan chains of 3,185 flops,
  routing layers. The equivalence checker proves the placed netlist equal to
  the RTL with ``scan_en`` held at 0.

The slice's f1 target at placement (within 5% of 8.5 ns) is met.

Top
---

- Die 3,829.92 x 2,154.60 um (1.78:1), four slices in a row with 20.16 um
  channels, an 81-row north strip and an 11-row south strip.
- 23,769 placed instances (own logic with the 2 result SRAMs and 4 slices).
- Setup slack -1.577 ns, TNS -22.236 ns.

The failing endpoints are slice pins, by the slice's placed view::

    u_slice0/rst_core_n (corr_slice)        6.39    6.97   -0.57 (VIOLATED)
    u_slice2/scan_en (corr_slice)           6.30    6.75   -0.44 (VIOLATED)
    u_slice1/scan_en (corr_slice)           6.32    6.59   -0.26 (VIOLATED)

Both are high-fanout nets inside the slice. ``rst_core_n`` fed the recovery
check of every slice flop straight from the top's reset synchronizer, so the
slice's reset tree sat inside the top's path. The slice now releases its
reset through its own two-flop synchronizer (commit 155d7f4), and the
top's reset reaches two flops per slice. ``scan_en`` is held at 0 in f1 and
f2 and timed against ``scan_clk`` in shift, but the flow SDC leaves it free
on the core clock; it is to be timed as in the sign-off modes in the next
top run.
