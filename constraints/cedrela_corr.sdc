source /opt/signoff/sdc.tcl

# CLOCK PINS
create_clock -name clk_pll -period 8.5 [get_ports clk_pll]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pll]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pll]

create_clock -name clk_fab -period 17.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

create_clock -name clk_smp -period 68.0 [get_ports clk_smp]
set_clock_uncertainty -setup 2.0 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST CLOCK MUXES
# A kit mux after each clock root hands its domain to scan_clk in test mode;
# the core's is merged into the clock mux.
set test_muxes [get_cells -filter "ref_name =~ sg13g2_mux2_*" {u_fab_test_mux/u_cell u_smp_test_mux/u_cell u_clock_mux/u_test_mux}]
set functional_clock_pins [get_pins -of_objects $test_muxes -filter "lib_pin_name == A0"]
set scan_clock_pins [get_pins -of_objects $test_muxes -filter "lib_pin_name == A1"]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ELECTRICAL
# Timing views are written without the driving cell, which the abstract would
# otherwise count into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
