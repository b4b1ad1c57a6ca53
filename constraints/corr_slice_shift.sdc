# SCAN CLOCK ON THE CORE CLOCK PORT
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST CONTROLS
# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# INTERFACE
# The scan ports run from the top's west edge, so in shift every port gets
# half of the scan period.
set port_clock scan_clk
set port_budget 20.0
source constraints/corr_slice.sdc
