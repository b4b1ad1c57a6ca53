# HOLD SLACK BY ENDPOINT
# Every endpoint of a level's layout whose hold slack lies below
# ENDPOINT_SLACK_MAX, at one corner, with one set of parasitics. Two such
# tables, one on the flow's own extraction and one on sign-off's, give the
# correlation that the flow's hold margin is set from (hold_correlation.py).
proc fail {text} {
  puts "FAIL endpoint_slacks: $text"
  exit 1
}
foreach name {ENDPOINT_ODB ENDPOINT_LIBS ENDPOINT_SDC ENDPOINT_SPEF ENDPOINT_TSV ENDPOINT_SLACK_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(ENDPOINT_ODB) $::env(ENDPOINT_LIBS) $::env(ENDPOINT_SDC) $::env(ENDPOINT_SPEF)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
foreach library $::env(ENDPOINT_LIBS) {
  read_liberty $library
}
read_db $::env(ENDPOINT_ODB)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ENDPOINT_SPEF)

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(ENDPOINT_SLACK_MAX)]
if {![llength $paths]} {
  fail "no endpoint has a hold slack below $::env(ENDPOINT_SLACK_MAX) ns"
}
set file [open $::env(ENDPOINT_TSV) w]
puts $file "endpoint\tslack"
foreach path $paths {
  puts $file [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file
puts "endpoint_slacks: [llength $paths] endpoints written from [file tail $::env(ENDPOINT_SPEF)]"
