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
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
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
