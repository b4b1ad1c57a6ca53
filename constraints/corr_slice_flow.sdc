# CORE CLOCK, F1
create_clock -name clk_core -period 8.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROLS
# The layout is built in F1 with scan_en left free, so that the shift paths
# through the scan flops also get hold repair.

# INTERFACE
set port_clock clk_core
set port_budget 5.1
source constraints/corr_slice.sdc
