# TIMING VIEW AND LEF OF A HARDENED BLOCK
# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output, which hides hold at the top. The constraints are
# read without the driving cell, which the model would count into every arc.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# PARASITICS OF THE CORNER
# Extracted afresh in this session, with the cut resistances of the
# technology LEF (Via1 to Via4 20 ohm). The platform's RC script, which the
# flow's stages and its own extraction read, sets a tenth of those, and a
# view written from that extraction timed the slice's clock tree about
# 0.09 ns faster than sign-off's extraction does. The corner's capacitance is
# then the nominal extraction's scaled by VIEW_CAP_SCALE, as sign-off scales
# it.
foreach name {VIEW_TECH_LEF VIEW_RCX_RULES VIEW_CAP_SCALE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL abstract: $name is not set"
    exit 1
  }
}
set cuts {}
set input [open $::env(VIEW_TECH_LEF)]
set layer ""
set cut 0
while {[gets $input line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
    set cut 0
  }
}
close $input
if {![dict exists $cuts Via1]} {
  puts "FAIL abstract: no cut resistance for Via1 in $::env(VIEW_TECH_LEF)"
  exit 1
}
dict for {name ohms} $cuts {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
puts "abstract: cut resistances $cuts"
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

set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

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
