# CORE CLOCK, F2
create_clock -name clk_core -period 17.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROLS
# Shift is off in the functional modes.
set_case_analysis 0 [get_ports scan_en]

# INTERFACE
set port_clock clk_core
set port_budget 5.1
source constraints/corr_slice.sdc
