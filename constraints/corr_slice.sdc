source /opt/signoff/sdc.tcl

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

# BOUNDARY REGISTERS
# Every slice port is registered on both sides of the boundary. The top's share
# of a period (port_budget) covers its register, the route across the die and
# the skew between partitions, and the same share holds in every mode because
# the wire does not scale with the period.
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
set outside [at_mean_arrival $port_clock]

set_input_delay {*}$outside -max $port_budget $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs
set_output_delay {*}$outside -max $port_budget $slice_outputs
set_output_delay {*}$outside -min 0.0 $slice_outputs
