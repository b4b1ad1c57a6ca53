# The simulation runs the slices' own netlists, so their cells need delays.
if {[info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) ne "flat"} {
  puts "FAIL write_sdf needs the slices as netlists, FLAT_VIEW is $::env(FLAT_VIEW)"
  exit 1
}
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(SDF_FOLDER)] || $::env(SDF_FOLDER) eq ""} {
  fail "SDF_FOLDER is not set"
}
# Arrivals are read for the session's corner, so each corner needs its own.
if {[llength $corners] != 1} {
  fail "write_sdf takes one corner a session, not $corners"
}
set corner [lindex $corners 0]
file mkdir $::env(SDF_FOLDER)

# DELAYS
# Arcs that timing leaves out, such as a flop's reset to its output or the
# test mux held by case analysis, are computed too. The simulator would
# otherwise take them as zero.
set file [file join $::env(SDF_FOLDER) $corner.sdf]
file delete $file
write_sdf -scene $corner -divider / -digits 4 -compute_unused_arcs $file
if {![file exists $file] || [file size $file] == 0} {
  fail "$file was not written"
}
puts "INFO $stage $corner: [file size $file] bytes in $file"

# CLK_FAB ARRIVAL
# The port budgets count from the mean arrival at the clk_fab registers. A
# bench with delays drives the clock pins that much ahead of its own clocks.
set total 0.0
set pins [all_registers -rise_clock clk_fab -clock_pins]
if {![llength $pins]} {
  fail "no register is clocked by clk_fab"
}
foreach pin $pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $pins]}]
set arrival [file join $::env(SDF_FOLDER) $corner.arrival]
set handle [open $arrival w]
puts $handle [format "%.3f" $mean]
close $handle
puts [format "INFO %s %s: clk_fab mean arrival %.3f ns at %d registers" $stage $corner $mean [llength $pins]]
puts "write_sdf: $stage delays written for $corner"
