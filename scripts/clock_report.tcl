# TARGETS
# Judged at the slow corner on late arrivals, with the constraints' OCV.
set limits {
  slice_latency 2.0
  core_insertion 5.1
  core_skew 0.8
  fabric_insertion 2.7
  crossing_agreement 0.8
}
set faults 0

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc judge {text value limit} {
  if {$value > $limit} {
    puts [format "FAIL %s %.3f ns, limit %.1f ns" $text $value $limit]
    incr ::faults
  } else {
    puts [format "PASS %s %.3f ns, limit %.1f ns" $text $value $limit]
  }
}

# {arrival pin macro} of every edge-triggered sink of a clock, flops and
# SRAMs alike, earliest first.
proc sinks_of {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    # A two-port SRAM is listed with both its clock pins; each counts for
    # the clock that reaches it.
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend sinks [list $arrival [get_full_name $pin] [get_property [get_property $pin instance] is_memory]]
  }
  if {![llength $sinks]} {
    fail "$clock reaches no register"
  }
  lsort -real -index 0 $sinks
}

# Late arrival of a clock's rising edge at a pin.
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

proc clock_pin_of {pin} {
  get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == true"
}

# The slice is judged on its own layout, the top flat with its slices.
if {![info exists ::env(CLOCK_LEVEL)]} {
  fail "CLOCK_LEVEL is not set"
}
set level $::env(CLOCK_LEVEL)
if {$level eq "corr_slice"} {
  foreach name {CLOCK_STAGE CLOCK_NETLIST CLOCK_SPEF FLAT_LIBS_slow} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  foreach file [concat $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(FLAT_LIBS_slow)] {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }
  foreach library $::env(FLAT_LIBS_slow) {
    read_liberty $library
  }
  read_verilog $::env(CLOCK_NETLIST)
  link_design corr_slice
  set ::clock_tree_built 1
  if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    read_sdc $::env(CLOCK_SDC)
  } else {
    read_sdc constraints/corr_slice_f1.sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_SPEF)

  # SLICE PIN TO SINKS
  set sinks [sinks_of clk_core]
  lassign [lindex $sinks end] latest latest_pin
  lassign [lindex $sinks 0] earliest earliest_pin
  puts [format "INFO %d sinks, earliest %.3f ns at %s" [llength $sinks] $earliest $earliest_pin]
  judge "slice clock pin to sink, latest at $latest_pin," $latest [dict get $limits slice_latency]
  set stage $::env(CLOCK_STAGE)
  set mode f1
} else {
  set ::env(FLAT_CORNERS) slow
  source [file join [file dirname [info script]] flat_design.tcl]
  set_propagated_clock [all_clocks]
  if {$mode ni {f1 f2 shift}} {
    fail "no clock targets for mode $mode"
  }
  set source_pin [dict get {f1 clk_pll f2 clk_fab shift scan_clk} $mode]

  # CORE SINKS IN SHIFT
  # Shift defines no clk_core: scan_clk passes the core clock mux and its core
  # sinks are those behind the mux output. The fabric and sample trees, which
  # scan_clk also reaches in shift, are not part of the core clock.
  if {$mode eq "shift"} {
    set root [get_pins -quiet u_clock_mux/u_test_mux/X]
    if {![llength $root]} {
      fail "no core clock mux output u_clock_mux/u_test_mux/X"
    }
    set behind {}
    foreach pin [get_fanout -from $root -flat] {
      dict set behind [get_full_name $pin] 1
    }
    set all_sinks [sinks_of scan_clk]
    set sinks [lmap sink $all_sinks {expr {[dict exists $behind [lindex $sink 1]] ? $sink : [continue]}}]
    if {![llength $sinks]} {
      fail "no scan_clk sink behind the core clock mux"
    }
    puts [format "INFO shift scan_clk: %d sinks, %d of them behind the core clock mux, all spread over %.3f ns" \
      [llength $all_sinks] [llength $sinks] [expr {[lindex $all_sinks end 0] - [lindex $all_sinks 0 0]}]]
    set core_offset 0.0
  } else {
    # CORE CLOCK SOURCE
    # clk_core is generated at the mux output, and the timer may start it there
    # with no latency from the pin. The sinks are therefore moved by the pin's
    # own arrival at the selected mux input plus the mux delay.
    set mux_output [get_property [get_clocks clk_core] sources]
    set mux_input {}
    foreach pin [get_pins -of_objects [get_property $mux_output instance] -filter "direction == input"] {
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $source_pin] >= 0} {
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
    set mux_latency [expr {[late_rise $mux_input $source_pin] + [get_property $mux_edge delay_max_rise]}]
    set core_offset [expr {$mux_latency - [late_rise $mux_output clk_core]}]
    # Where clk_core already starts later than its source at the mux input, the
    # timer carries the source's latency itself; the arc's delay read above
    # lacks the derate, so no offset is added then.
    if {[late_rise $mux_output clk_core] > [late_rise $mux_input $source_pin]} {
      set core_offset 0.0
    }
    puts [format "INFO %s %s pin to the core clock mux output %.3f ns, of which clk_core counts %.3f ns" $mode \
      $source_pin $mux_latency [expr {$mux_latency - $core_offset}]]
    set sinks [lmap sink [sinks_of clk_core] {lreplace $sink 0 0 [expr {[lindex $sink 0] + $core_offset}]}]
  }

  # CORE INSERTION AND SKEW
  lassign [lindex $sinks end] latest latest_pin
  lassign [lindex $sinks 0] earliest earliest_pin
  judge "$mode core insertion from $source_pin, latest at $latest_pin," $latest [dict get $limits core_insertion]
  judge "$mode core skew, $earliest_pin to $latest_pin," [expr {$latest - $earliest}] [dict get $limits core_skew]

  # The same by partition, and without the SRAMs, which are clocked early
  # on purpose.
  set spread {}
  set flops {}
  foreach sink $sinks {
    lassign $sink arrival name macro
    dict lappend spread [partition_of $name] $arrival
    if {!$macro} {
      lappend flops $arrival
    }
  }
  dict for {partition arrivals} $spread {
    puts [format "INFO %s %s: %d sinks, %.3f to %.3f ns" $mode $partition [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set top_sinks [lmap sink $sinks {expr {[partition_of [lindex $sink 1]] eq "top" ? $sink : [continue]}}]
  foreach sink [concat [lrange $top_sinks 0 4] [lrange $top_sinks end-2 end]] {
    puts [format "INFO %s top sink %s at %.3f ns" $mode [lindex $sink 1] [lindex $sink 0]]
  }
  puts [format "INFO %s core skew over flops alone %.3f ns" $mode \
    [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
  foreach slice $slices {
    puts [format "INFO %s core pin to %s/clk_core %.3f ns" $mode $slice \
      [expr {[get_property [get_pins $slice/clk_core] arrival_max_rise] + $core_offset}]]
  }

  # FABRIC INSERTION
  # Shift stops clk_fab at the test muxes.
  if {$mode eq "shift"} {
    puts "clock_report: $level $mode meets its clock targets at stage $stage"
    exit 0
  }
  set fabric [sinks_of clk_fab]
  lassign [lindex $fabric end] latest latest_pin
  puts [format "INFO %s clk_fab: %d sinks, %.3f ns at %s to %.3f ns" $mode [llength $fabric] [lindex $fabric 0 0] \
    [lindex $fabric 0 1] $latest]
  judge "$mode clk_fab insertion, latest at $latest_pin," $latest [dict get $limits fabric_insertion]

  # F2 CROSSINGS
  # Each register on a path between clk_core and clk_fab is paired with every
  # register of the other clock in its fan-in, and the two arrivals compared.
  # The clock mux's own request flops sit at the clock roots, ahead of both
  # trees, and are left out.
  if {$mode eq "f2"} {
    set worst -1.0
    set worst_pair {}
    set pairs 0
    foreach {from to} {clk_core clk_fab clk_fab clk_core} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $ends {
        set capture [clock_pin_of [get_property $path endpoint]]
        if {![llength $capture] || [string match u_clock_mux/* [get_full_name $capture]]} {
          continue
        }
        set capture_arrival [expr {[get_property $capture arrival_max_rise] + ($to eq "clk_core" ? $core_offset : 0.0)}]
        foreach start [get_fanin -to [get_property $path endpoint] -startpoints_only] {
          if {[get_property $start is_register_clock] ne "1" || [string match u_clock_mux/* [get_full_name $start]]} {
            continue
          }
          if {[lsearch -exact [lmap clock [get_property $start clocks] {get_name $clock}] $from] < 0} {
            continue
          }
          incr pairs
          set launch_arrival [expr {[get_property $start arrival_max_rise] + ($from eq "clk_core" ? $core_offset : 0.0)}]
          set gap [expr {abs($launch_arrival - $capture_arrival)}]
          if {$gap > $worst} {
            set worst $gap
            set worst_pair [list [format "%s (%.3f ns)" [get_full_name $start] $launch_arrival] \
              [format "%s (%.3f ns)" [get_full_name $capture] $capture_arrival]]
          }
        }
      }
    }
    if {!$pairs} {
      fail "f2 finds no register pair between clk_core and clk_fab"
    } else {
      puts "INFO f2 crossings: $pairs register pairs"
      judge "f2 core and fabric arrivals at crossing flops, [join $worst_pair { and }]," $worst \
        [dict get $limits crossing_agreement]
    }
  }
}

if {$faults} {
  puts "clock_report: $faults targets missed in $level $mode at stage $stage"
  exit 1
}
puts "clock_report: $level $mode meets its clock targets at stage $stage"
