# HOLD ECO ON A ROUTED DATABASE
# Puts a chain of delay cells in front of each listed endpoint and reroutes
# only what changed. Cells: delay cells are added and placed next to their
# endpoint; standing cells stay where they are. Routing: only the nets whose
# pins changed are routed again. Fillers are taken out and laid again.
#
# Each endpoint of the list comes with its hold slack ("PIN # SLACK"), from
# sign-off or from the flat timing of the boundary check.
# Cells go in until the delay that they add, measured on placement estimates
# before and after, covers the shortfall plus ECO_HOLD_TARGET.
#
# ECO_ODB           routed database
# ECO_ENDPOINTS     list of endpoints, one a line, each with its slack
# ECO_SDC           constraints of the mode the endpoints fail in
# ECO_LIBS_slow, ECO_LIBS_fast
# ECO_DELAY_CELL    delay cell to insert
# ECO_HOLD_TARGET   hold slack to reach, ns
# ECO_SETUP_ROOM    setup slack, ns, that an endpoint must keep at slow
# ECO_RESULT        database to write
proc fail {text} {
  puts "FAIL eco_hold: $text"
  exit 1
}
foreach name {ECO_ODB ECO_ENDPOINTS ECO_SDC ECO_LIBS_slow ECO_LIBS_fast ECO_DELAY_CELL ECO_HOLD_TARGET
    ECO_SETUP_ROOM ECO_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(ECO_ODB) $::env(ECO_ENDPOINTS) $::env(ECO_SDC) $::env(ECO_LIBS_slow) $::env(ECO_LIBS_fast)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ENDPOINTS
set file [open $::env(ECO_ENDPOINTS)]
set endpoints {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+#\s+(-?[0-9.]+)$} $line -> name slack]} {
    fail "cannot read the line '$line'"
  }
  lappend endpoints $name $slack
}
close $file
if {![llength $endpoints]} {
  fail "$::env(ECO_ENDPOINTS) lists no endpoint"
}

proc slack_at {pin side corner} {
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    fail "no $side path ends at [get_full_name $pin]"
  }
  get_property [lindex $paths 0] slack
}

# An endpoint is an output port, a pin, or a register, whose data pin D is
# meant.
proc endpoint_of {name} {
  foreach object [list [get_ports -quiet $name] [get_pins -quiet $name] [get_pins -quiet $name/D]] {
    if {[llength $object]} {
      return $object
    }
  }
  fail "no port, pin or register $name"
}

# EDITS
# Standing cells are locked while the new ones are legalized.
remove_fillers
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

set touched {}
set index 0
set inserted 0
foreach {name listed} $endpoints {
  set pin [endpoint_of $name]
  set before [slack_at $pin min fast]
  set setup [slack_at $pin max slow]
  set needed [expr {$::env(ECO_HOLD_TARGET) - $listed}]
  if {$needed <= 0} {
    puts [format "INFO %s: sign-off slack %.3f ns already meets the target" $name $listed]
    continue
  }
  if {$setup - $needed < $::env(ECO_SETUP_ROOM)} {
    fail [format "%s has %.3f ns of setup slack, too little for %.3f ns of delay" $name $setup $needed]
  }
  # A port's net takes its cells after its driver, a pin's in front of it.
  set port [llength [get_ports -quiet $name]]
  set cells 0
  while {1} {
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    if {$port} {
      set target [list -net $net]
    } else {
      set target [list -load_pins $pin]
    }
    set cell [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) {*}$target -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index]
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    incr index
    incr cells
    incr inserted
    estimate_parasitics -placement
    set added [expr {[slack_at $pin min fast] - $before}]
    if {$added >= $needed} {
      break
    }
    if {$cells >= 6} {
      fail [format "%s: %d delay cells add %.3f ns of the %.3f ns needed" $name $cells $added $needed]
    }
  }
  puts [format "INFO %s: listed hold slack %.3f ns, %d cells add %.3f ns by estimate; setup %.3f ns before" \
    $name $listed $cells $added $setup]
}
if {!$inserted} {
  fail "no endpoint needs a delay cell"
}

detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_RESULT)]_drc.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

estimate_parasitics -placement
foreach {name listed} $endpoints {
  set pin [endpoint_of $name]
  puts [format "INFO after, estimated: %s hold %.3f ns at fast, setup %.3f ns at slow" $name \
    [slack_at $pin min fast] [slack_at $pin max slow]]
}
write_db $::env(ECO_RESULT)
puts "eco_hold: $inserted delay cells in front of [expr {[llength $endpoints] / 2}] endpoints, routed"
