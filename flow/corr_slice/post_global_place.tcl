source [file join $::env(PROJECT) flow common scan_stitch.tcl]
source [file join $::env(PROJECT) flow common spare_cells.tcl]
source [file join $::env(PROJECT) flow common flow_checks.tcl]
