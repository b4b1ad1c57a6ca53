r09: closure of the clock window, the global route, hold and loads
=================================================================

Layout scripts from commit d6447f6 to 00eb3b1, RTL unchanged. Each part
below was run on both levels built from nothing with ``make top-final``, and
judged by the project's clock report, by global routes of the top's clock
tree database, by ``signoff run --only slack,electrical`` and by the tables
of ``scripts/endpoint_slacks.tcl``.

Clock window
------------

The clock report of r08 saw the top's core flops from 2.087 ns and each
slice spanning 2.243 to 3.133 ns, its SRAM clocks 0.37 to 0.74 ns ahead of
their output registers. Three causes were found:

- The tree builder spends skew on timing unless it is bounded, and gave
  the slice's SRAMs their lead that way. Both levels now bound it at
  0.3 ns (``TREE_SKEW`` in the Makefile). The slice's sinks then span 1.084
  ns (the code SRAM's clock) to 1.472 ns from its pin, and its setup slack
  at the slow corner stays at +0.683 ns, on the NCO update's adder, not on
  an SRAM path.
- The report counted both clock pins of a two-port SRAM for each clock
  that reached either: the result SRAMs' fabric port (1.970 ns) stood among
  the core sinks, and their core port (2.941 ns) among the fabric ones.
  Each pin now counts for its own clock.
- The top's north core flops were padded to a mean of 3.0 ns; they now aim
  at 2.9 ns, inside the slices' window and within 0.8 ns of the earliest
  fabric flops, which clock gates leave up to 0.5 ns before their mean.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - r08
     - after
   * - core skew across partitions, f1 / f2
     - 1.046 / 1.007 ns
     - 0.498 / 0.498 ns
   * - slice pin to its sinks
     - 1.587 ns, SRAMs 0.37 to 0.74 ns early
     - 1.084 to 1.472 ns
   * - clk_fab insertion
     - 2.644 ns
     - 2.483 ns
   * - F2 agreement at crossing flops
     - 0.737 ns
     - 0.640 ns

The layouts that followed (repeaters at the slices' outputs, below) moved the
figures again; r10 gives those of the signed-off layouts.

Global route
------------

The top's global route ended with 12,697 tracks over capacity on 4,405
gcell edges. All of it lay in two columns: the channels between slices 0
and 1 and between slices 1 and 2, over the whole height of the slice row,
each gcell edge with a capacity of 11 tracks and a load of 20. The 178
nets there were the nets between the two strips (repeated by the repair at
both ends) and the slices' outputs to the north strip. The channels and the
slices' TopMetal1 have no cell rows, but the stock layer cuts (0.65 on
Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5, 0.3 on TopMetal1), which
leave room for pin access, held there too. Global routes of the same clock
tree database, one setting at a time:

.. list-table::
   :header-rows: 1

   * - layer and region cuts
     - tracks over capacity
   * - stock cuts everywhere
     - 12,697
   * - Metal2 cut 0.3 everywhere
     - 7,566
   * - channels cut a further 0.9
     - 4,104, moved to the die's west edge
   * - Metal2 cut 0.65 over the strips only
     - 1,821
   * - the same, and no cut on Metal4 and TopMetal1
     - 83
   * - and the channels' mouths, one gcell either side, kept whole
     - 77
   * - and Metal3 cut 0.35, Metal5 not at all
     - 33
   * - and the strips' cuts ending a channel's width short of the slice row
     - 0

The flow now sets the cuts of the last row (``flow/cedrela_corr/fastroute.tcl``).
Its global route of the top reaches 0 tracks over capacity on every layer,
before and after the repairs' incremental routes, and detailed routing ends
with 0 violations.

Congestion maps of the routed top of run r10, global-routed again by
``make pictures`` (OpenROAD's own global router, which takes the layer cuts
but not the region cuts, so the maps show the trend rather than the flow's
figures): first with the stock cuts, then with the flow's.

.. image:: ../doc/images/cedrela_corr_congestion_stock_cuts.png
   :width: 600

.. image:: ../doc/images/cedrela_corr_congestion.png
   :width: 600

Hold margin
-----------

``scripts/endpoint_slacks.tcl`` timed every endpoint under 0.5 ns of hold
slack at the fast corner in f1 twice, on the flow's final extraction and on
sign-off's, and ``scripts/hold_correlation.py`` compared the endpoints under
0.3 ns:

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - sign-off less flow: mean, 1st percentile, least
     - least flow slack
   * - corr_slice
     - 9,408
     - -0.004, -0.023, -0.043 ns
     - 0.040 ns
   * - cedrela_corr
     - 6,891
     - -0.004, -0.019, -0.077 ns
     - 0.087 ns

At the top the repair kept 0.15 ns on its estimates, the final extraction
read as little as 0.087 ns, and sign-off's up to 0.077 ns less: 0.15 ns
stays. The slice was tried at 0.15 ns as well: that took 2,539 hold buffers
where 0.1 ns takes 216, and at 0.1 ns the slice already met hold at
sign-off by +0.100 ns. The slice keeps 0.1 ns.

Loads at the slices' outputs
----------------------------

The top's sign-off then failed one load: ``u_slice3/cfg_rdata[6]`` drove
309.1 fF against its 300 fF limit at the slow corner, a 900 um wire to the
register block behind one of the slice's own small port buffers. A load
margin of 35% in place of 20% changed nothing, because the top's repair
leaves a net that a block drives. Every slice output whose net spans more
than 200 um now gets a repeater in the strip next to its pin
(``pre_global_route.tcl``, 242 repeaters), and the electrical check passes.

Scan inputs
-----------

Sign-off's port check failed ``scan_in[8]``, which met its chain's first
flop with no buffer between; the top's own chains now enter through a port
buffer, as the slices' chains already did.
