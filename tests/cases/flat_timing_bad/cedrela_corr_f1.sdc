# The f1 constraints with 8 ns of setup uncertainty on the core clock, which
# no register path of the core can meet.
source constraints/cedrela_corr_f1.sdc
set_clock_uncertainty -setup 8.0 [get_clocks clk_core]
