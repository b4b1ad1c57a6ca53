source constraints/cedrela_corr.sdc

# TEST CONTROLS
# Test mode hands every domain to scan_clk through the test muxes, the core
# one merged into the clock mux.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The clock network checks ignore constants, so the functional clocks are also
# stopped where they enter the test muxes.
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_pll clk_fab clk_smp}] $functional_clock_pins

# PORTS
# In shift every port is timed against scan_clk, with half of its period
# outside.
set scan [at_mean_arrival scan_clk]
set timed_inputs [get_ports -filter "direction == input" {s_axil_* m_axis_* smp_* scan_in*}]
set timed_outputs [all_outputs]
set_input_delay {*}$scan -max 20.0 $timed_inputs
set_input_delay {*}$scan -min 0.0 $timed_inputs
set_output_delay {*}$scan -max 20.0 $timed_outputs
set_output_delay {*}$scan -min 0.0 $timed_outputs

# RESETS
# In test mode the reset pins drive the flops' clears directly, bypassing
# their synchronizers, and the tester holds all three high through shift
# (the integration notes' test sequence; the scan test drives them so).
set_case_analysis 1 [get_ports {rst_fab_n rst_core_n rst_smp_n}]

# CLOCK MUX SYNCHRONIZERS
# The mux's own request synchronizers stay on clk_pll and clk_fab while the
# core logic that drives them shifts on scan_clk.
# SYNCHRONIZER FIRST STAGES
# Every other domain shifts on scan_clk too, through trees up to 1.4 ns
# apart, and shift loads first stages through their scan inputs alone. Their
# data inputs, which take another domain's value, keep a crossing's bound and
# lose the hold check. The exception holds inside scan_clk only because
# those flops load their scan inputs: the scan test asserts at every shift
# edge that each of them has its scan enable high, and fails on a first stage
# that is no scan flop.
set crossings {scan_clk clk_pll 8.5 scan_clk clk_fab 17.0 scan_clk scan_clk 40.0}
source constraints/cedrela_corr_crossings.sdc
