kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CORE CLOCK PORT
[[timing.clock]]
name = "clk_core"
modes = ["f1"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["f2"]
period_ns = 17.0
uncertainty_ns = [0.05, 0.5]

# Shift mode creates scan_clk on the clk_core port.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# TWO CODE SRAMS AND ONE ACCUMULATOR SRAM
[[goal]]
figure = "macro_area_um2"
min = 310000
