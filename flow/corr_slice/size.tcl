# CORE SIZE
# The core is as wide as four slices in a row allow (920.16 um, 1917 sites),
# and as tall as 52% utilization needs, counting the cells as the floorplan
# holds them: the standard cells with their scan twins and tie cells, without
# the synthesis buffers that the floorplan removes, and the three SRAMs.
set site_width 0.48
set row_height 3.78
set core_width [expr {1917 * $site_width}]
set utilization 0.52
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
# The floorplan removes synthesis's buffers (REMOVE_ABC_BUFFERS) except
# one between two ports.
proc port_net {net} {
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}
proc removed_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set on_ports 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [port_net [$iterm getNet]]} {
      incr on_ports
    }
  }
  expr {$on_ports < 2}
}

set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[removed_buffer $inst]} {
    incr removed
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]

  # The floorplan gives every tied pin a tie cell of its own.
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    set loads [llength [[[$inst getFirstOutput] getNet] getITerms]]
    set area [expr {$area + ($loads - 2) * $cell_area}]
  }
}

set rows [expr {int(ceil($area / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "# cells and macros %.0f um2 in %d rows, %d synthesis buffers left out" $area $rows $removed]
