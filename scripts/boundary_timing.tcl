# SLICE BOUNDARY TIMING
# The worst setup and hold slack of the paths through each signal pin of each
# slice, in one mode, at each corner, with the slices read flat or as their
# timing views (FLAT_VIEW). Written as a table to BOUNDARY_TSV, which
# boundary_compare.py holds against the table of the other view.
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(BOUNDARY_TSV)] || $::env(BOUNDARY_TSV) eq ""} {
  fail "BOUNDARY_TSV is not set"
}
if {!$clock_tree} {
  fail "boundary timing needs a stage with clock trees, not $stage"
}

# The slice's clock pin is left out: the paths through it are the clock's.
set pins {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk_core VDD VSS} || [get_property $pin direction] ni {input output}} {
      continue
    }
    lappend pins $pin
  }
}
if {![llength $pins]} {
  fail "no slice signal pins"
}

set file [open $::env(BOUNDARY_TSV) w]
puts $file "mode\tcorner\tpin\tdirection\tcheck\tslack"
set timed 0
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    foreach pin $pins {
      set paths [find_timing_paths -path_delay $side -scenes $corner -through $pin -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$slack eq "INF" || $slack eq "-INF"} {
        continue
      }
      puts $file [format "%s\t%s\t%s\t%s\t%s\t%.4f" $mode $corner [get_full_name $pin] \
        [get_property $pin direction] $check $slack]
      incr timed
    }
  }
}
close $file
if {!$timed} {
  fail "no path runs through a slice pin in $mode"
}
puts "boundary_timing: $view, $mode, $timed slacks of [llength $pins] pins written at stage $stage"
