proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {FLAT_MODE FLAT_STAGE FLAT_CORNERS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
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
set inputs [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF)]
foreach corner $corners {
  if {![info exists ::env(FLAT_LIBS_$corner)]} {
    fail "no Liberty files for the $corner corner"
  }
  lappend inputs {*}$::env(FLAT_LIBS_$corner)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# LIBRARIES AND NETLISTS
# Each slice is read as its own netlist, so that timing runs through the
# hierarchy rather than through the slice's timing model.
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(FLAT_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(FLAT_SLICE_NETLIST)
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
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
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
