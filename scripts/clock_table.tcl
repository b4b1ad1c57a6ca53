source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(CLOCK_TABLE_TSV)] || $::env(CLOCK_TABLE_TSV) eq ""} {
  fail "CLOCK_TABLE_TSV is not set"
}
if {!$clock_tree} {
  fail "the clock table needs a stage with clock trees, not $stage"
}
# A timing edge's delay reads back as the worst over every corner loaded,
# which would give the fast corner the slow mux delay in the core clock's
# offset. Each corner therefore runs in a session of its own.
if {[llength $corners] != 1} {
  fail "the clock table takes one corner per session, not $corners"
}
set corner [lindex $corners 0]

# CLOCKS BY MODE
# The clocks that must reach sinks in each mode, and the one that clocks the
# core logic, which must reach every partition. In shift the clock mux's
# request flops stay on clk_pll and clk_fab.
set live_clocks {
  f1 {clk_pll clk_fab clk_smp clk_core}
  f2 {clk_pll clk_fab clk_smp clk_core}
  shift {clk_pll clk_fab scan_clk}
}
set core_clocks {f1 clk_core f2 clk_core shift scan_clk}
set core_sources {f1 clk_pll f2 clk_fab}
if {![dict exists $live_clocks $mode]} {
  fail "no clock list for mode $mode"
}

proc late_rise {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] || ![string is double -strict $late]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc partition_of {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return top
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# {insertion pin kind} of every edge-triggered sink of a clock, earliest
# first. A two-port SRAM is listed with both its clock pins, and each pin
# counts for the clock that reaches it. The clock mux's own request flops sit
# at the clock roots, ahead of the trees, and are kept apart.
proc sinks_of {clock offset} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {$clock ni [clock_names $pin]} {
      continue
    }
    set name [get_full_name $pin]
    if {[get_property [get_property $pin instance] is_memory]} {
      set kind srams
    } elseif {[string match u_clock_mux/* $name]} {
      set kind clock_mux
    } else {
      set kind flops
    }
    lappend sinks [list [expr {[late_rise $pin $clock] + $offset}] $name $kind]
  }
  lsort -real -index 0 $sinks
}

# CORE CLOCK SOURCE
# clk_core is generated at the mux output, and the timer may start it there
# with no latency from the pin. Its sinks are then moved by the pin's own
# arrival at the selected mux input plus the mux delay. Where the timer
# already carries that latency, the offset stays zero, because the arc's
# delay is read without the late derate and would move every sink early.
set core_offset 0.0
if {[dict exists $core_sources $mode]} {
  set source_pin [dict get $core_sources $mode]
  if {![llength [get_clocks -quiet clk_core]]} {
    fail "$mode has no clk_core"
  }
  set mux_output [get_property [get_clocks clk_core] sources]
  set mux_input {}
  foreach pin [get_pins -of_objects [get_property $mux_output instance] -filter "direction == input"] {
    if {$source_pin in [clock_names $pin]} {
      set mux_input $pin
    }
  }
  if {$mux_input eq ""} {
    fail "$source_pin does not reach the core clock mux"
  }
  set mux_edge [get_timing_edges -from $mux_input -to $mux_output]
  if {[llength $mux_edge] != 1} {
    fail "no timing arc through the core clock mux"
  }
  set mux_delay [get_property $mux_edge delay_max_rise]
  if {![string is double -strict $mux_delay]} {
    fail "the core clock mux delay is $mux_delay"
  }
  set input_arrival [late_rise $mux_input $source_pin]
  set mux_latency [expr {$input_arrival + $mux_delay}]
  set core_start [late_rise $mux_output clk_core]
  if {$core_start < $input_arrival} {
    set core_offset [expr {$mux_latency - $core_start}]
  }
  puts [format "INFO %s %s: %s pin to the core clock mux output %.3f ns, clk_core starts at %.3f ns, offset %.3f ns" \
    $mode $corner $source_pin $mux_latency $core_start $core_offset]
}

# INSERTION AND SKEW
# Late arrivals throughout, from the clock pin of the block.
set table [open $::env(CLOCK_TABLE_TSV) w]
puts $table [join {stage mode corner clock pin group sinks earliest latest skew} \t]

proc write_row {clock pin group arrivals {count {}}} {
  if {$count eq ""} {
    set count [llength $arrivals]
  }
  if {[llength $arrivals]} {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set numbers [list [format %.3f $earliest] [format %.3f $latest] [format %.3f [expr {$latest - $earliest}]]]
  } else {
    set numbers {- - -}
  }
  puts $::table [join [list $::stage $::mode $::corner $clock $pin $group $count {*}$numbers] \t]
}

set names {clk_pll clk_fab clk_smp scan_clk clk_core}
foreach clock [all_clocks] {
  if {[get_name $clock] ni $names} {
    lappend names [get_name $clock]
  }
}
set faults 0
set arrivals_by_clock {}
foreach name $names {
  set live [expr {$name in [dict get $live_clocks $mode]}]
  if {![llength [get_clocks -quiet $name]]} {
    if {$live} {
      puts "FAIL $name is not defined in $mode"
      incr faults
    } else {
      puts "INFO $mode $corner: $name is not defined"
    }
    write_row $name - absent {}
    continue
  }
  # Insertion counts from the block's pin of the clock, or of the core
  # clock's source.
  set master $name
  set offset 0.0
  if {$name eq "clk_core"} {
    set master [dict get $core_sources $mode]
    set offset $core_offset
  }
  set pin [get_full_name [lindex [get_property [get_clocks $master] sources] 0]]
  if {[llength [get_ports -quiet $pin]]} {
    set offset [expr {$offset - [late_rise [get_ports $pin] $master]}]
  }
  set sinks [sinks_of $name $offset]
  if {![llength $sinks]} {
    if {$live} {
      puts "FAIL $name reaches no sink in $mode"
      incr faults
    } else {
      puts "INFO $mode $corner: $name is stopped"
    }
    write_row $name $pin stopped {}
    continue
  }
  if {!$live} {
    puts "FAIL $name reaches [llength $sinks] sinks in $mode, where it should be stopped"
    incr faults
  }

  set by_group {}
  foreach sink $sinks {
    lassign $sink arrival sink_pin kind
    dict lappend by_group $kind $arrival
    dict lappend by_group [partition_of $sink_pin] $arrival
    dict set arrivals_by_clock $name $sink_pin $arrival
  }
  foreach kind {flops srams clock_mux} {
    if {[dict exists $by_group $kind]} {
      set arrivals [dict get $by_group $kind]
      write_row $name $pin $kind $arrivals
      puts [format "INFO %s %s: %s %s, %d sinks, %.3f to %.3f ns" $mode $corner $name $kind [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }

  # The core clock by partition, and across them all.
  if {$name eq [dict get $core_clocks $mode]} {
    foreach partition [concat top $slices] {
      if {![dict exists $by_group $partition]} {
        puts "FAIL $name reaches no sink in $partition"
        incr faults
        continue
      }
      set arrivals [dict get $by_group $partition]
      write_row $name $pin $partition $arrivals
      puts [format "INFO %s %s: %s in %s, %d sinks, skew %.3f ns" $mode $corner $name $partition [llength $arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    set arrivals [lmap sink $sinks {lindex $sink 0}]
    write_row $name $pin all $arrivals
    lassign [lindex $sinks 0] earliest earliest_pin
    lassign [lindex $sinks end] latest latest_pin
    puts [format "INFO %s %s: %s skew %.3f ns, %s (%.3f ns) to %s (%.3f ns)" $mode $corner $name \
      [expr {$latest - $earliest}] $earliest_pin $earliest $latest_pin $latest]
  }
}

# F2 CROSSINGS
# Each register on a path between clk_core and clk_fab is paired with every
# register of the other clock in its fan-in, and the two arrivals compared.
# The clock mux's own request flops sit at the clock roots, ahead of both
# trees, and are left out.
if {$mode eq "f2"} {
  set worst -1.0
  set pairs 0
  foreach {from to} {clk_core clk_fab clk_fab clk_core} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $ends {
      set endpoint [get_property $path endpoint]
      set capture [get_pins -quiet -of_objects [get_property $endpoint instance] -filter "is_register_clock == true"]
      set capture [lmap pin $capture {expr {$to in [clock_names $pin] ? [get_full_name $pin] : [continue]}}]
      if {[llength $capture] != 1 || [string match u_clock_mux/* [lindex $capture 0]]} {
        continue
      }
      set capture [lindex $capture 0]
      if {![dict exists $arrivals_by_clock $to $capture]} {
        fail "no $to arrival at $capture"
      }
      set capture_arrival [dict get $arrivals_by_clock $to $capture]
      foreach start [get_fanin -to $endpoint -startpoints_only] {
        set start_name [get_full_name $start]
        if {[get_property $start is_register_clock] ne "1" || [string match u_clock_mux/* $start_name]} {
          continue
        }
        if {$from ni [clock_names $start]} {
          continue
        }
        if {![dict exists $arrivals_by_clock $from $start_name]} {
          fail "no $from arrival at $start_name"
        }
        set launch_arrival [dict get $arrivals_by_clock $from $start_name]
        incr pairs
        set gap [expr {abs($launch_arrival - $capture_arrival)}]
        if {$gap > $worst} {
          set worst $gap
          set worst_pair [list $start_name $launch_arrival $capture $capture_arrival]
        }
      }
    }
  }
  if {!$pairs} {
    puts "FAIL f2 finds no register pair between clk_core and clk_fab"
    incr faults
  } else {
    lassign $worst_pair launch_pin launch_arrival capture_pin capture_arrival
    write_row clk_core/clk_fab clk_fab crossings [list $launch_arrival $capture_arrival] $pairs
    puts [format "INFO f2 %s: %d crossing pairs, worst %.3f ns between %s (%.3f ns) and %s (%.3f ns)" $corner $pairs \
      $worst $launch_pin $launch_arrival $capture_pin $capture_arrival]
  }
}
close $table

if {$faults} {
  puts "clock_table: $mode fails at stage $stage, $corner corner, with [expr {$faults == 1 ? "one fault" : "$faults faults"}]"
  exit 1
}
puts "clock_table: $mode written at stage $stage, $corner corner"
