# The f1 constraints with clk_smp stopped at the functional input of its test
# mux, so that no register is left on clk_smp.
source constraints/cedrela_corr_f1.sdc
set_sense -type clock -stop_propagation -clocks [get_clocks clk_smp] [get_pins u_smp_test_mux/u_cell/A0]
