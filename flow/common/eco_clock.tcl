# TEST CLOCK DELAY ON A ROUTED DATABASE
# Puts a chain of delay cells in front of each listed clock pin of a test
# mux, so that a tree behind it is clocked later in test mode alone. Cells
# are placed next to the pin and the standing cells stay where they are.
# Only the nets whose pins changed are routed again. Fillers are taken out
# and laid again.
#
# ECO_ODB           routed database
# ECO_CLOCK_PINS    list of pins, one a line, each with a count and a delay cell
# ECO_LIBS          Liberty of one corner, which tells the delay cell a buffer
# ECO_RESULT        database to write
proc fail {text} {
  puts "FAIL eco_clock: $text"
  exit 1
}
foreach name {ECO_ODB ECO_CLOCK_PINS ECO_LIBS ECO_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(ECO_ODB) $::env(ECO_CLOCK_PINS) $::env(ECO_LIBS)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# PINS
set file [open $::env(ECO_CLOCK_PINS)]
set pins {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+#\s+([1-9][0-9]*)\s+(\S+)$} $line -> name cells master]} {
    fail "cannot read the line '$line'"
  }
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    fail "no cell $master"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "no pin $name"
  }
  if {[get_property $pin direction] ne "input" || ![llength [get_nets -quiet -of_objects $pin]]} {
    fail "$name is no connected input pin"
  }
  lappend pins $name $cells $master
}
close $file
if {![llength $pins]} {
  fail "$::env(ECO_CLOCK_PINS) lists no pin"
}

# EDITS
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
foreach {name cells master} $pins {
  set pin [get_pins $name]
  for {set cell 0} {$cell < $cells} {incr cell} {
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    set inserted [insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_clock_$index \
      -net_name eco_clock_net_$index]
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $inserted -filter "direction == output"]]]
    set_dont_touch $inserted
    incr index
  }
  puts "INFO $name: $cells $master in front of it"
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
write_db $::env(ECO_RESULT)
puts "eco_clock: $index delay cells in front of [expr {[llength $pins] / 3}] clock pins, routed"
