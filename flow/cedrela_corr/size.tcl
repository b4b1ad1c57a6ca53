# DIE SIZE
# Four slices stand in one row with 20 um channels and 20 um to the west and
# east core edges. The north and south strips are as tall as their logic
# needs at 50% density, the north one at least as tall as a result memory
# with its keep-outs. The south strip holds the modules named below.
set site_width 0.48
set row_height 3.78
set channel 20.16
set side_space 20.16
set strip_density 0.50
set south_modules {u_sample_capture/* u_slot_sequencer/* u_sample_fifo/* u_epoch_control/* u_clock_mux/* u_*_reset/* u_*_test_mux/*}
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [$db findMaster corr_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set result_height [expr {[[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight] / double($dbu)}]

# Flops are counted as their scan twins, which replace them after the
# floorplan.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
proc area_of {inst} {
  set master [$inst getMaster]
  if {[dict exists $::scan_twins [$master getName]] && ![string match u_clock_mux/* [string map {\\ {}} [$inst getName]]]} {
    set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
  }
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

source [file join [file dirname [info script]] south_strip.tcl]
set south {}
foreach inst [south_strip_cells $block $south_modules] {
  dict set south [$inst getName] 1
}
set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_slice"} {
    continue
  }
  if {[dict exists $south [$inst getName]]} {
    set south_area [expr {$south_area + [area_of $inst]}]
  } else {
    set north_area [expr {$north_area + [area_of $inst]}]
  }
}

set core_width [expr {ceil((4 * $slice_width + 3 * $channel + 2 * $side_space) / $site_width) * $site_width}]
set north_rows [expr {int(ceil(max($north_area / $strip_density / $core_width, $result_height + 24.0) / $row_height))}]
# The south strip is packed looser: the sample FIFO's read multiplexer runs
# along it, and at 50% its horizontal tracks overflowed.
set south_density 0.35
set south_rows [expr {int(ceil(max($south_area / $south_density / $core_width, 40.0) / $row_height))}]
set slice_rows [expr {int(ceil(($slice_height + 2 * $channel) / $row_height))}]
set core_height [expr {($north_rows + $slice_rows + $south_rows) * $row_height}]

puts [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "export SOUTH_STRIP_ROWS = $south_rows"
puts "export NORTH_STRIP_ROWS = $north_rows"
puts "export SLICE_CHANNEL = $channel"
puts "export SOUTH_MODULES = $south_modules"
puts [format "# north %.0f um2, south %.0f um2, slice %.2f x %.2f um" $north_area $south_area $slice_width $slice_height]
