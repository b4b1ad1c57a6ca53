# TIMING VIEW AND LEF OF A HARDENED BLOCK
# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output, which hides hold at the top. The constraints are
# read without the driving cell, which the model would count into every arc.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# PARASITICS OF THE CORNER
# Extracted afresh in this session with the flow's wire RC, whose vias have
# the technology LEF's resistance, as sign-off extracts. The corner's
# capacitance is then the nominal extraction's scaled by VIEW_CAP_SCALE, as
# sign-off scales it.
foreach name {VIEW_RCX_RULES VIEW_CAP_SCALE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL abstract: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] layer_rc.tcl]
# A block that is only placed, for an early start of the level above, is
# timed on placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  set spef [file rootname $::env(VIEW_LIB)].spef
  write_spef $spef.nominal
  set input [open $spef.nominal]
  set output [open $spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
      set line "*C_UNIT [expr {$unit * $::env(VIEW_CAP_SCALE)}] $name"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $spef.nominal
  if {!$scaled} {
    puts "FAIL abstract: the extraction wrote no capacitance unit to scale"
    exit 1
  }
  read_spef $spef
}

set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {!$routed} {
  estimate_parasitics -placement
}

# The model keeps the tree's insertion delay, but not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# OPEN LAYERS
# A layer that carries only the block's supply straps, which are its pins,
# loses its blanket obstruction, so that the level above can route between
# the straps.
if {[info exists ::env(VIEW_LEF)] && [info exists ::env(VIEW_OPEN_LAYERS)]} {
  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
      set in_obstruction 0
      set dropping 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set dropping [expr {[lindex $words 1] in $::env(VIEW_OPEN_LAYERS)}]
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# ROUTER'S COPY OF THE LEF
# The abstract gives each pin's gate area for the layer on which the block's
# own wiring reaches the gate, and that wiring's area by layer. The router's
# antenna check counts the gate from that layer only and adds the inside
# wiring, while sign-off counts the gate on every layer against the level
# above's wiring alone: a long Metal3 wire to a slice pin passed the flow and
# failed sign-off, and other nets stayed beyond the router's repair. The level
# above routes with a copy whose pins state the gate as sign-off counts it.
if {[info exists ::env(VIEW_ROUTER_LEF)]} {
  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set gates 0
  foreach line $lines {
    if {[regexp {^\s*ANTENNA(PARTIAL|MAX)} $line]} {
      continue
    }
    if {[regexp {^(\s*ANTENNAGATEAREA\s+[0-9.eE+-]+)\s+LAYER\s+\S+\s*;} $line -> head]} {
      set line "$head ;"
      incr gates
    }
    lappend kept $line
  }
  # A block that is only placed has no wires from its pins to its gates, so
  # its abstract states no antenna values at all.
  if {!$gates && $routed} {
    puts "FAIL abstract: $::env(VIEW_LEF) states no gate area on any pin"
    exit 1
  }
  set file [open $::env(VIEW_ROUTER_LEF) w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "abstract: router's LEF with the gate area of $gates pins on every layer"
}
