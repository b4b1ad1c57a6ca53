# Bad input of the reset path check: the f1 constraints with the core reset
# synchronizer's bypass mux (the mux that u_core_reset/held feeds, through
# any repair buffers) held on its test input: the pin then reaches the clears
# of every core flop.
source constraints/cedrela_corr_f1.sdc
set nets [get_nets u_core_reset/held]
for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
  set next {}
  foreach load [get_pins -of_objects $nets -filter "direction == input"] {
    set cell [get_property $load instance]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_mux2* $master]} {
      set_case_analysis 1 [get_pins [get_full_name $cell]/S]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  set nets $next
}
