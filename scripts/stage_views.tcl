foreach name {VIEW_ODB VIEW_STAGE VIEW_LIBS VIEW_NETLIST VIEW_SPEF PLATFORM_DIR TECH_LEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL stage_views: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEW_ODB) $::env(VIEW_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL stage_views: $file is missing"
    exit 1
  }
}

# The Liberty files set the units that the parasitics are written in.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
if {[catch {read_db $::env(VIEW_ODB)} message]} {
  puts "FAIL stage_views: $::env(VIEW_ODB) is no layout database: $message"
  exit 1
}
file mkdir [file dirname $::env(VIEW_NETLIST)]

# NETLIST
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(VIEW_NETLIST)

# PARASITICS
# Routed layouts are extracted, earlier ones estimated from the placement.
# A layout counts as routed when a signal net carries wiring, so that an
# ECO's stage is extracted as the final one is.
source [file join [file dirname [info script]] .. flow common layer_rc.tcl]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}

foreach file [list $::env(VIEW_NETLIST) $::env(VIEW_SPEF)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL stage_views: $file was not written"
    exit 1
  }
}
puts "stage_views: $::env(VIEW_STAGE) netlist and parasitics written"
