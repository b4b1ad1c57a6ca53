set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set channel $::env(SLICE_CHANNEL)
set slice_row_ly [expr {$core_ly + $::env(SOUTH_STRIP_ROWS) * $row_height}]
set north_strip_ly [expr {$core_uy - $::env(NORTH_STRIP_ROWS) * $row_height}]

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]
}

# SLICES
# The four slices stand in one row from west to east, in name order, with
# plain channels between them; their sample and clock pins face the south
# strip and their readout pins the north strip.
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == corr_slice"] {get_full_name $cell}]]
lassign [size_of [lindex $slices 0]] slice_width slice_height
set row_width [expr {4 * $slice_width + 3 * $channel}]
set x [expr {$core_lx + round(($core_ux - $core_lx - $row_width) / 2 / $site_width) * $site_width}]
set slice_y [expr {$slice_row_ly + $channel}]
set slice_lx $x
foreach slice $slices {
  place_macro -macro_name $slice -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $slice] setPlacementStatus LOCKED
  set x [expr {$x + $slice_width + $channel}]
}
set slice_ux [expr {$x - $channel}]

# The channels and the space round the row stay free of cells: nets between
# the strips cross the slice row as plain wires.
odb::dbBlockage_create $block [$core xMin] [expr {round($slice_row_ly * $dbu)}] \
  [$core xMax] [expr {round($north_strip_ly * $dbu)}]

# RESULT MEMORIES
# They stand at the two ends of the north strip against the north core edge,
# pins facing south towards the packer, and leave the middle of the north
# edge to the CPU subsystem's pins and the register block behind them.
set result_rams [lsort [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {get_full_name $cell}]]
lassign [size_of [lindex $result_rams 0]] ram_width ram_height
set ram_y [expr {$core_uy - $ram_height}]
set east_x [expr {$core_lx + floor(($core_ux - $core_lx - $ram_width) / $site_width) * $site_width}]
foreach name [lsort $result_rams] x [list $core_lx $east_x] {
  place_macro -macro_name $name -location [list $x $ram_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
  set box [[$block findInst $name] getBBox]
  # 12 um in front of the pins, 4 um elsewhere.
  odb::dbBlockage_create $block [expr {[$box xMin] - 4 * $dbu}] [expr {[$box yMin] - 12 * $dbu}] \
    [expr {[$box xMax] + 4 * $dbu}] [$box yMax]
}
set north_pin_lx [expr {$core_lx + $ram_width + 8.0}]
set north_pin_ux [expr {$east_x - 8.0}]

# SOUTH STRIP
# Sample capture, slot sequencer, sample FIFO, epoch controller, clock mux and
# reset synchronizers are fenced into the south strip; the rest of the top's
# logic then fills the north strip. The fence is taken away after global
# placement (post_global_place.tcl), because the legalizer keeps clock and
# repair buffers, which join no group, out of it.
set south [odb::dbRegion_create $block south_strip]
odb::dbBox_create $south [$core xMin] [$core yMin] [$core xMax] [expr {round($slice_row_ly * $dbu)}]
$south setRegionType EXCLUSIVE
set south_group [odb::dbGroup_create $south south_strip]
source [file join $::env(PROJECT) flow cedrela_corr south_strip.tcl]
foreach inst [south_strip_cells $block $::env(SOUTH_MODULES)] {
  $south_group addInst $inst
}

# NORTH PINS
# The CPU subsystem's order, from its port list: resets, AXI4-Lite,
# AXI4-Stream and the interrupt, west to east. They are spread evenly over
# the edge between the result memories, on Metal4, so that the register
# block behind them is not reached through one crowded stretch.
set north_order {
  rst_fab_n rst_core_n rst_smp_n
  s_axil_awaddr s_axil_awprot s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid
  s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arprot s_axil_arvalid
  s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast
  irq
}
set north_pins {}
foreach name $north_order {
  lappend north_pins {*}[lsort -dictionary [lmap port [get_ports $name] {get_full_name $port}]]
}
set pitch [expr {floor(($north_pin_ux - $north_pin_lx) / [llength $north_pins] / $site_width) * $site_width}]
set x $north_pin_lx
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach name $north_pins {
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# SOUTH PINS
# The RF front end's pins and the two clock pins sit at the middle of the
# south edge, next to the clock mux.
set middle [expr {($core_lx + $core_ux) / 2}]
set south_pins [concat [get_ports {smp_i* smp_q* clk_smp ant_sel*}] [get_ports {clk_pll clk_fab}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 150}]-[expr {$middle + 150}] -group -order

# WEST PINS
# Scan enters on the west edge beside the south strip, which carries the
# chains to the slices.
set west_pins [concat [get_ports {scan_clk scan_en test_mode}] [get_ports scan_in*] [get_ports scan_out*]]
set_io_pin_constraint -pin_names $west_pins -region left:$core_ly-[expr {$slice_row_ly + 200}] -group -order

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 10.0 -min_distance 2 -min_distance_in_tracks

# CLOCK ROOT
# The kit cells of the clock mux and the test muxes stand side by side in the
# first row at the middle of the south edge, between the clock pins and the
# root of every tree.
set root_cells {
  u_clock_mux/u_pll_gate u_clock_mux/u_pll_invert u_clock_mux/u_fab_gate u_clock_mux/u_fab_invert
  u_clock_mux/u_merge u_clock_mux/u_test_mux
  u_fab_test_mux/u_cell u_smp_test_mux/u_cell
}
set root_width 0
foreach name $root_cells {
  incr root_width [[[$block findInst $name] getMaster] getWidth]
}
set site_dbu [expr {round($site_width * $dbu)}]
set x [expr {[$core xMin] + (([$core xMin] + [$core xMax] - $root_width) / 2 - [$core xMin]) / $site_dbu * $site_dbu}]
set first_row [lindex [$block getRows] 0]
foreach name $root_cells {
  set inst [$block findInst $name]
  $inst setOrient [$first_row getOrient]
  $inst setLocation $x [lindex [$first_row getOrigin] 1]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
