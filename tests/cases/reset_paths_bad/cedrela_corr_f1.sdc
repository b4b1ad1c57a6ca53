# Bad input of the reset path check: the f1 constraints with the core reset
# synchronizer's bypass mux (the mux that u_core_reset/held feeds) held on
# its test input: the pin then reaches the clears of every core flop.
source constraints/cedrela_corr_f1.sdc
foreach load [get_pins -of_objects [get_nets u_core_reset/held] -filter "direction == input"] {
  if {[string match sg13g2_mux2* [get_property [get_property $load instance] ref_name]]} {
    set_case_analysis 1 [get_pins [get_full_name [get_property $load instance]]/S]
  }
}
