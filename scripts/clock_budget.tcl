# Clock arrivals of one level against the clock budget of the specification,
# in one mode at one corner. Blocks are read as their own netlists and
# parasitics, so a top is timed flat and its figures span all partitions.
# Arrivals are late rising-edge arrivals at clock pins, OCV included.

# DESIGN
foreach lef $::env(BUDGET_LEFS) {
  read_lef $lef
}
foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
foreach netlist $::env(BUDGET_NETLISTS) {
  read_verilog $netlist
}
set top $::env(BUDGET_TOP)
link_design $top
read_spef $::env(BUDGET_SPEF)
set blocks [expr {[info exists ::env(BUDGET_BLOCKS)] ? $::env(BUDGET_BLOCKS) : {}}]
foreach {instance spef} $blocks {
  read_spef -path $instance $spef
}

set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# TIMING
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
puts "BUDGET $top $mode $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ARRIVALS
proc arrival {pin} {
  if {[catch {get_property $pin arrival_max_rise} time] || $time eq "" || $time eq "INF"} {
    return ""
  }
  return $time
}

proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[arrival $pin] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_memory {pin} {
  string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]
}

proc span {pins} {
  set times [lsort -real [lmap pin $pins {arrival $pin}]]
  list [lindex $times 0] [lindex $times end]
}

set failures 0
proc row {text low high value} {
  set pass [expr {$value >= $low && ($high eq "" || $value <= $high)}]
  if {!$pass} {
    incr ::failures
  }
  set bound [expr {$high eq "" ? "at least $low" : "$low to $high"}]
  puts [format "%-4s %-62s %7.3f ns  (%s)" [expr {$pass ? "PASS" : "FAIL"}] $text $value $bound]
}

proc show {text pins} {
  if {![llength $pins]} {
    puts [format "     %-62s none" $text]
    return
  }
  lassign [span $pins] early late
  puts [format "     %-62s %7.3f to %.3f ns, %d pins" $text $early $late [llength $pins]]
}

proc names {pins} {
  set found {}
  foreach pin $pins {
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# Clock pins of the registers that launch or capture a path between two
# clocks, in both directions.
proc crossing_pins {first second} {
  set found {}
  foreach {from to} [list $first $second $second $first] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $point] -filter "is_register_clock == 1"] {
          dict set found [get_full_name $pin] $pin
        }
      }
    }
  }
  return $found
}

proc among {found pins} {
  set members [names $pins]
  lmap name [dict keys $found] {expr {[dict exists $members $name] ? [dict get $found $name] : [continue]}}
}

proc leaf_loads {net} {
  lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    expr {[get_property $pin is_hierarchical] ? [continue] : $pin}
  }
}

# Registers behind the given output pins, through buffers that repair added.
proc output_registers {pins} {
  set registers {}
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      foreach load [leaf_loads [get_nets -of_objects $pin]] {
        set cell [get_cells -of_objects $load]
        set clock [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock]} {
          lappend registers {*}$clock
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  return $registers
}

if {$top eq "corr_slice"} {
  # SLICE
  set clock [lindex [lmap clock [all_clocks] {get_name $clock}] 0]
  set sinks [clock_pins $clock]
  set memories [lmap pin $sinks {expr {[is_memory $pin] ? $pin : [continue]}}]
  set flops [lmap pin $sinks {expr {[is_memory $pin] ? [continue] : $pin}}]
  show "flops" $flops
  show "SRAM clock pins" $memories
  row "clock pin to any flop or SRAM" 0.0 2.0 [lindex [span $sinks] 1]
  row "flop skew" 0.0 0.8 [expr {[lindex [span $flops] 1] - [lindex [span $flops] 0]}]

  # Each SRAM is clocked no later than the registers behind its data outputs.
  foreach memory_clock $memories {
    set cell [get_cells -of_objects $memory_clock]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set registers [output_registers $outputs]
    if {![llength $registers]} {
      continue
    }
    set lead [expr {[lindex [span $registers] 0] - [arrival $memory_clock]}]
    row "[get_full_name $memory_clock] ahead of its output registers" 0.0 "" $lead
  }
} else {
  # TOP
  set fabric [lmap pin [clock_pins clk_fab] {expr {[string match u_clock_mux/* [get_full_name $pin]] ? [continue] : $pin}}]
  set core [clock_pins clk_core]
  set slice_pins {}
  foreach {instance spef} $blocks {
    lappend slice_pins {*}[leaf_loads [get_nets $instance/clk_core]]
  }
  set core_flops [lmap pin $core {expr {[is_memory $pin] ? [continue] : $pin}}]
  set top_flops [lmap pin $core_flops {expr {[dict exists $blocks [lindex [split [get_full_name $pin] /] 0]] ? [continue] : $pin}}]
  show "fabric flops" $fabric
  show "core flops of the top" $top_flops
  show "core flops, all partitions" $core_flops
  show "core SRAM clock pins, all partitions" [lmap pin $core {expr {[is_memory $pin] ? $pin : [continue]}}]
  show "slice clock pins (first loads inside)" $slice_pins

  lassign [span $fabric] early late
  row "clk_fab pin to fabric flops, earliest" 2.4 2.6 $early
  row "clk_fab pin to fabric flops, latest" 2.4 2.6 $late
  row "core pin to slice clock pins" 0.0 2.1 [lindex [span $slice_pins] 1]
  row "core insertion, all partitions" 0.0 5.1 [lindex [span $core] 1]
  lassign [span $core_flops] early late
  row "core skew, all partitions" 0.0 0.8 [expr {$late - $early}]

  set crossing [crossing_pins clk_core clk_fab]
  set core_crossing [among $crossing $core]
  set fabric_crossing [among $crossing $fabric]
  show "core crossing flops" $core_crossing
  show "fabric crossing flops" $fabric_crossing
  if {[llength $core_crossing]} {
    lassign [span $core_crossing] early late
    row "core pin to core crossing flops, earliest" 2.5 3.3 $early
    row "core pin to core crossing flops, latest" 2.5 3.3 $late
  }
  if {$mode eq "f2" && [llength $core_crossing] && [llength $fabric_crossing]} {
    lassign [span [concat $core_crossing $fabric_crossing]] early late
    row "core and fabric arrivals at crossing flops" 0.0 0.8 [expr {$late - $early}]
  }
}

puts "BUDGET $top $mode $corner: $failures rows missed"
