r04: the top's clock trees
==========================

Layout scripts of commit 7f318a9. Figures at the slow corner, with the flow's
own parasitics.

Three faults were found before the tree could be judged:

- The f1, f2 and flow constraints stopped clk_pll and clk_fab at the mux
  output pin itself. That also cut the path that clk_core takes from its
  source pin through the mux, so the core clock was timed 0.9 ns early
  against clk_fab and clk_pll. The clocks now stop at the output's loads.
- The scan swap made new flops outside the south strip's group, so every
  scanned flop of the strip's modules was placed in the north strip.
- With the flops fenced, their logic was not, because a flat netlist keeps
  module names on registers only. Global placement gave WNS -9.70 ns and TNS
  -1,823 ns, with repair buffers 2 mm away. The strip now takes every cell
  whose loads all lie in the strip (``south_strip.tcl``): WNS -2.06 ns, TNS
  -9.6 ns, the rest being the core reset's recovery.

The tree builder balanced the slice clock pins against the top's flops and
hung the mux's clock gates 1.5 ns down the fabric tree. The core clock now
has a fixed branch of four equal arms to the slice pins, a trunk to the
north strip and a south net, each clock gets its own tree, and the fabric and
core trees are padded at their roots (``pre_cts.tcl``, ``post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - at the tree, estimated wires
     - before
     - after
   * - slice clock pins
     - 2.30 ns after the mux (3.2 ns from the pin)
     - 1.486 to 1.511 ns
   * - fabric flops at crossings
     - 2.53 to 2.54 ns, mux gate on the fabric tree
     - 2.44 to 2.52 ns
   * - top core flops
     - 3.73 to 3.80 ns after the mux
     - about 3.05 ns
   * - WNS / worst hold, f1
     - +0.10 / +0.24 ns
     - +1.12 / +0.30 ns
