# TIMING VIEW AND LEF OF A HARDENED BLOCK
# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output, which hides hold at the top. The constraints are
# read without the driving cell, which the model would count into every arc.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# PARASITICS OF THE CORNER
# The flow extracts once, at nominal. A corner's view takes that extraction
# with its capacitance scaled by VIEW_CAP_SCALE, as the corner's own
# extraction would give it, so that the view times the block's inside as the
# flat design does at that corner.
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
  if {[info exists ::env(VIEW_CAP_SCALE)] && $::env(VIEW_CAP_SCALE) != 1.0} {
    set input [open $spef]
    set spef [file rootname $::env(VIEW_LIB)].spef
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
    if {!$scaled} {
      puts "FAIL abstract: $::env(VIEW_SPEF) has no capacitance unit to scale"
      exit 1
    }
  }
  read_spef $spef
} else {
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
