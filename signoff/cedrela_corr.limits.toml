kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CORE CLOCK AT THE MUX OUTPUT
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

# CLOCK PINS
[[timing.clock]]
name = "clk_pll"
modes = ["f1", "f2", "shift"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["f1", "f2", "shift"]
period_ns = 17.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_smp"
modes = ["f1", "f2", "shift"]
period_ns = 68.0
uncertainty_ns = [0.05, 2.0]

[[timing.clock]]
name = "scan_clk"
modes = ["f1", "f2", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# CPU SUBSYSTEM, NORTH EDGE, ON CLK_FAB
# The interrupt goes to the same subsystem and takes the AXI4-Lite budget.
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["f1", "f2"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["m_axis_*"]
modes = ["f1", "f2"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

# RF FRONT END, SOUTH EDGE, FROM THE CLK_SMP PIN
[[timing.port]]
name = ["smp_*"]
modes = ["f1", "f2"]
input_ns = [3.0, 27.0]
against = "pin"

[[timing.port]]
name = ["ant_sel*"]
modes = ["f1", "f2"]
output_ns = [0.0, 27.0]
against = "pin"

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SUSTAINED THROUGHPUT, 32 CHANNELS AT 14.706 MS/S
[[goal]]
figure = "bench_channel_msps"
min = 470.5

# OUTLINE AT RTL FREEZE
# Four slices at 52% utilization in one row, plain channels, and the north
# and south strips: 3,829.92 x 2,211.30 um as first routed.
[[goal]]
figure = "die_area_um2"
max = 8500000
