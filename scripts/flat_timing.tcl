source [file join [file dirname [info script]] flat_design.tcl]

# Hold is repaired after the clock tree, so before it hold is only shown.
set sides {max setup min hold}
set judged {max}
if {$clock_tree} {
  lappend judged min
}

set faults 0
foreach corner $corners {
  foreach {side check} $sides {
    set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      fail "$mode $corner $check: no timed path"
    }
    set violators [find_timing_paths -path_delay $side -scenes $corner -slack_max 0.0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach path $violators {
      set total [expr {$total + [get_property $path slack]}]
    }
    set slack [get_property [lindex $worst 0] slack]
    set line [format "%s %s %s: worst %.3f ns, total %.3f ns, %d failing endpoints" $mode $corner $check \
      $slack $total [llength $violators]]
    if {$side ni $judged} {
      puts "INFO $line (not judged before the clock tree)"
    } elseif {[llength $violators]} {
      puts "FAIL $line"
      incr faults
      report_checks -path_delay $side -scenes $corner -group_path_count 20 -format end
      report_checks -path_delay $side -scenes $corner -fields {slew cap} -digits 3
    } else {
      puts "PASS $line"
    }
  }
}

if {$faults} {
  puts "flat_timing: $faults checks fail in $mode at stage $stage"
  exit 1
}
puts "flat_timing: $mode passes at stage $stage"
