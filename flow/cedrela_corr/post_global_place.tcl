source [file join $::env(PROJECT) flow common scan_stitch.tcl]

# The south strip's fence goes once its cells are placed. The legalizer
# keeps every cell outside a fence that it is not a member of, so with it
# the clock and repair buffers for the strip's nets would stand 2 mm away in
# the north strip.
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

source [file join $::env(PROJECT) flow cedrela_corr slice_repeaters.tcl]
source [file join $::env(PROJECT) flow common spare_cells.tcl]
source [file join $::env(PROJECT) flow common flow_checks.tcl]
