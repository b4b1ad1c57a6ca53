source constraints/cedrela_corr.sdc

# CORE CLOCK, F2
# The core clock leaves the glitch-free mux, which selects clk_fab in F2.
create_generated_clock -name clk_core -combinational -source [get_ports clk_fab] -master_clock clk_fab \
  [get_pins u_clock_mux/u_test_mux/X]
set mux_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux/u_test_mux/X]] -filter "direction == input"]
# The mux's source clocks stop at the loads of its output, which only
# clk_core leaves. Stopped at the output pin itself, they would also cut the
# path that clk_core takes from its source pin through the mux, and the core
# clock would be timed 0.9 ns early against clk_fab and clk_pll.
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_pll clk_fab}] $mux_loads
set_clock_uncertainty -setup 0.5 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set core_period 17.0

# CLK_PLL AND CLK_FAB
# The RF synthesizer aligns their edges within 0.3 ns at the pins, which adds to
# the capturing clock's own uncertainty. In F2 the core runs on clk_fab, so
# core-to-fabric paths are 1:1 and the 0.3 ns lies between the core and
# clk_pll.
foreach {launch capture setup} {clk_pll clk_fab 0.8 clk_pll clk_core 0.8 clk_fab clk_pll 0.55 clk_core clk_pll 0.55} {
  set_clock_uncertainty -setup $setup -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 0.35 -from [get_clocks $launch] -to [get_clocks $capture]
}

# TEST CONTROLS
# Functional clocks reach every domain through the test muxes.
set_case_analysis 0 [get_ports test_mode]
# Shift is off.
set_case_analysis 0 [get_ports scan_en]
# The clock network checks ignore constants, so scan_clk is also stopped where
# it enters the test muxes.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] $scan_clock_pins

source constraints/cedrela_corr_mission.sdc

# ASYNCHRONOUS CLOCKS
# clk_smp is unrelated to clk_pll and clk_fab.
set crossings {clk_smp clk_core 17.0 clk_core clk_smp 17.0 clk_smp clk_fab 17.0 clk_fab clk_smp 17.0}
source constraints/cedrela_corr_crossings.sdc
