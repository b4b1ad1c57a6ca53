include = ["signoff/cedrela_corr.limits.toml", "signoff/cedrela_corr_common.toml"]
design = "build/mux_eco/design.json"

# The ECO changes no function, so the released synthesis still stands for
# equivalence. The design's RTL is the released one with
# eco/core_clock_mux.patch applied.
[files]
synth = "build/cedrela_corr/synth/synth.v"
def = "build/cedrela_corr/mux_eco/mux_eco.def"
gds = "build/cedrela_corr/mux_eco/mux_eco.gds"

# RELEASED TOP AS THE START
[frozen]
start = "build/cedrela_corr/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_clock_mux/u_merge", "u_clock_mux/u_pll_invert", "u_clock_mux/u_fab_invert", "u_clock_mux/u_test_mux"]
reason = "the patch replaces the OR merge u_merge in the clock tree's root by a NAND of the same width in the same place, and adds the inverters u_pll_invert and u_fab_invert between the clock gates and the NAND; the test mux u_test_mux keeps its cell and place but now takes the merged clock from the NAND's output pin Y instead of the OR's X; every other cell, and the clock tree below the test mux, stay"

# SIZE OF THE CHANGE
# The two inverters are added, and the merge, which keeps its name and place,
# counts as resized. The nets are the two gated clocks, the two inverted
# ones and the merged clock.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
