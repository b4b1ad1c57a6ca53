source constraints/cedrela_corr_shift.sdc

# SYNCHRONIZER FIRST STAGES OF RELEASE 2.1
# The metal-only ECO made its synchronizer of the current epoch's mode from
# spare flops, which keep their spare names, so its first stages are found
# in the ECO's mapping list by the register that each flop implements. Their
# data inputs get the exception that the crossings file gives stages named
# meta, for the same reason: the scan test asserts their scan enable high at
# every shift edge.
set eco_first_stages {}
set eco_map [open eco/cedrela_corr_rev1_map.tsv]
while {[gets $eco_map line] >= 0} {
  lassign [split $line \t] instance pin net register
  if {$pin eq "D" && [string match *.meta $register]} {
    lappend eco_first_stages $instance
  }
}
close $eco_map
if {![llength $eco_first_stages]} {
  error "no synchronizer first stage in eco/cedrela_corr_rev1_map.tsv"
}
foreach instance $eco_first_stages {
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_pins $instance/D]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_pins $instance/D]
}
