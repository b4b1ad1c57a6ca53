proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {FLAT_MODE FLAT_STAGE FLAT_CORNERS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set stage $::env(FLAT_STAGE)
set corners $::env(FLAT_CORNERS)
set sdc constraints/cedrela_corr_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
# FLAT_VIEW flat reads each slice as its netlist; hier reads it as its timing
# view, as the top's sign-off does.
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : "flat"}]
if {$view ni {flat hier}} {
  fail "FLAT_VIEW is $view, not flat or hier"
}

# PARASITICS BY CORNER
# FLAT_TOP_SPEF_CORNER and FLAT_SLICE_SPEF_CORNER give each corner its own
# extraction, as sign-off has; else FLAT_TOP_SPEF and FLAT_SLICE_SPEF serve
# every corner.
proc spef_of {level corner} {
  set name FLAT_[string toupper $level]_SPEF
  if {[info exists ::env(${name}_$corner)] && $::env(${name}_$corner) ne ""} {
    return $::env(${name}_$corner)
  }
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  fail "neither ${name}_$corner nor $name is set"
}

set inputs [list $sdc $::env(FLAT_TOP_NETLIST)]
if {$view eq "flat"} {
  lappend inputs $::env(FLAT_SLICE_NETLIST)
}
foreach corner $corners {
  if {![info exists ::env(FLAT_LIBS_$corner)]} {
    fail "no Liberty files for the $corner corner"
  }
  lappend inputs {*}$::env(FLAT_LIBS_$corner) [spef_of top $corner]
  if {$view eq "flat"} {
    lappend inputs [spef_of slice $corner]
  } else {
    if {![info exists ::env(FLAT_SLICE_LIB_$corner)]} {
      fail "no slice timing view for the $corner corner"
    }
    lappend inputs $::env(FLAT_SLICE_LIB_$corner)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# LIBRARIES AND NETLISTS
# Flat, each slice is read as its own netlist, so that timing runs through
# the hierarchy rather than through the slice's timing model.
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(FLAT_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
  if {$view eq "hier"} {
    read_liberty -corner $corner $::env(FLAT_SLICE_LIB_$corner)
  }
}
if {$view eq "flat"} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cedrela_corr

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == corr_slice"] {get_full_name $cell}]]
if {![llength $slices]} {
  fail "the top netlist holds no corr_slice"
}
set leaf_count [llength [get_cells -hierarchical -filter "is_hierarchical == false"]]
puts "INFO $stage, mode $mode: [llength $slices] slices, $leaf_count leaf cells"

# CONSTRAINTS
# Port budgets count from the tree's mean arrival once there is a tree, as in
# the flow. Before the tree the clocks are ideal.
set clock_tree [expr {$stage ni {floorplan place}}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# One file for every corner is read once; files by corner go to their corner.
set shared_spef [expr {[llength [lsort -unique [lmap corner $corners {spef_of top $corner}]]] == 1}]
foreach corner $corners {
  set corner_args [expr {$shared_spef ? {} : [list -corner $corner]}]
  read_spef {*}$corner_args [spef_of top $corner]
  if {$view eq "flat"} {
    foreach slice $slices {
      read_spef {*}$corner_args -path $slice [spef_of slice $corner]
    }
  }
  if {$shared_spef} {
    break
  }
}

# Every driver needs parasitics except constants and pins without loads. A
# slice file that missed its instance would leave thousands without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated_count]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [get_ports -quiet $name]
  if {![llength $object]} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      fail "parasitic annotation names $name, which the netlist lacks"
    }
    if {[string match *tie* [get_property [get_property $object instance] ref_name]]} {
      continue
    }
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] driven nets have no parasitics, first [lindex $unannotated 0]"
}
puts "INFO parasitics on every driven net ($unannotated_count constant or unloaded drivers left out)"
