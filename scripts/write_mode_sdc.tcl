# HAND-OFF CONSTRAINTS
# One mode's constraints as the timer holds them on the routed layout, with
# every sourced file and helper resolved, so that the file stands alone.
#
# The helper that names each port's reference pin picks the register whose
# clock arrival lies nearest the mean at every corner loaded, so both
# corners are loaded with the layout's parasitics: a pin chosen at the slow
# corner alone, without wires, lay 0.14 ns after the mean at the fast one.
#
# SDC_ODB        routed database
# SDC_LIBS       Liberty files of the slow corner
# SDC_LIBS_fast  Liberty files of the fast corner
# SDC_SPEF_slow, SDC_SPEF_fast  parasitics of each corner (optional)
# SDC_MODE_SDC   the mode's source constraints
# SDC_OUTPUT     file to write
# SDC_CLOCK_TREE 0 before the clock tree is built, else 1 (default)
proc fail {text} {
  puts "FAIL write_mode_sdc: $text"
  exit 1
}
foreach name {SDC_ODB SDC_LIBS SDC_LIBS_fast SDC_MODE_SDC SDC_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spefs {}
foreach corner {slow fast} {
  if {[info exists ::env(SDC_SPEF_$corner)] && $::env(SDC_SPEF_$corner) ne ""} {
    dict set spefs $corner $::env(SDC_SPEF_$corner)
  }
}
if {[dict size $spefs] == 1} {
  fail "parasitics are given for one corner only"
}
foreach file [concat $::env(SDC_ODB) $::env(SDC_LIBS) $::env(SDC_LIBS_fast) $::env(SDC_MODE_SDC) [dict values $spefs]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
define_corners slow fast
foreach library $::env(SDC_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(SDC_LIBS_fast) {
  read_liberty -corner fast $library
}
read_db $::env(SDC_ODB)
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
# Port budgets count from the tree once there is one (SDC_CLOCK_TREE 1).
set clock_tree [expr {![info exists ::env(SDC_CLOCK_TREE)] || $::env(SDC_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_MODE_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $::env(SDC_OUTPUT)

set file [open $::env(SDC_OUTPUT)]
set text [read $file]
close $file
if {![regexp {create_clock} $text]} {
  fail "$::env(SDC_OUTPUT) defines no clock"
}
if {[regexp -line {^\s*source\s} $text]} {
  fail "$::env(SDC_OUTPUT) still sources a file"
}
puts "write_mode_sdc: [file tail $::env(SDC_OUTPUT)] written"
