set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.48

# CODE MEMORIES
# Both stand against the south core edge, mirrored so that their pins face
# north into the logic: channels 0 to 3 in the west corner, 4 to 7 in the east.
set code_rams [lsort [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] {get_full_name $cell}]]
set code_width [expr {[[[$block findInst [lindex $code_rams 0]] getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [lindex $code_rams 0] -location [list $core_lx $core_ly] -orientation MX -exact
set east_x [expr {$core_lx + floor(($core_ux - $core_lx - $code_width) / $site_width) * $site_width}]
place_macro -macro_name [lindex $code_rams 1] -location [list $east_x $core_ly] -orientation MX -exact

# ACCUMULATOR
# It stands in the middle of the north core edge with its pins facing south.
set acc_ram [get_full_name [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]]
set acc_master [[$block findInst $acc_ram] getMaster]
set acc_width [expr {[$acc_master getWidth] / double($dbu)}]
set acc_height [expr {[$acc_master getHeight] / double($dbu)}]
set acc_x [expr {$core_lx + round(($core_ux - $core_lx - $acc_width) / 2 / $site_width) * $site_width}]
set acc_y [expr {$core_uy - $acc_height}]
place_macro -macro_name $acc_ram -location [list $acc_x $acc_y] -orientation R0 -exact

foreach name [concat $code_rams [list $acc_ram]] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# KEEP-OUTS
# 12 um on the pin side leaves the memories' pin access and their output
# registers' first row free, and 4 um elsewhere keeps cells off the macro edge.
proc keep_out {name pin_side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set margin [dict create n 4.0 s 4.0 e 4.0 w 4.0]
  dict set margin $pin_side 12.0
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - round([dict get $margin w] * $unit)}] \
    [expr {[$box yMin] - round([dict get $margin s] * $unit)}] \
    [expr {[$box xMax] + round([dict get $margin e] * $unit)}] \
    [expr {[$box yMax] + round([dict get $margin n] * $unit)}]
}
foreach name $code_rams {
  keep_out $name n
}
keep_out $acc_ram s

# SOUTH PINS
# Samples, clock, reset and scan enter through the gap between the code
# memories, with the clock in the middle of it. The scan pins sit here too,
# because the south strip of the top is the least crowded way from the scan
# pins on its west edge.
set gap_lx [expr {$core_lx + $code_width + 8.0}]
set gap_ux [expr {$east_x - 8.0}]
set south_pins [concat \
  [get_ports sample_*] [get_ports rst_core_n] [get_ports clk_core] \
  [get_ports scan_en] [get_ports scan_in*] [get_ports scan_out*]]
set_io_pin_constraint -pin_names $south_pins -region bottom:$gap_lx-$gap_ux -group -order

# NORTH PINS
# Configuration and code load use the span west of the accumulator, readout,
# code data and status the span east of it.
set west_ux [expr {$acc_x - 4.0}]
set east_lx [expr {$acc_x + $acc_width + 4.0}]
set west_pins [concat [get_ports cfg_*] [get_ports {code_valid code_write code_addr*}]]
set east_pins [concat [get_ports {code_wdata* code_done code_rdata*}] [get_ports acc_*] [get_ports status_*]]
set_io_pin_constraint -pin_names $west_pins -region top:[expr {$core_lx + 2.0}]-$west_ux
set_io_pin_constraint -pin_names $east_pins -region top:$east_lx-[expr {$core_ux - 2.0}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 4.0 -min_distance 2 -min_distance_in_tracks
