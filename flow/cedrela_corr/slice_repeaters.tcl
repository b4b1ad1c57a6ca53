# REPEATERS AT THE SLICES' OUTPUTS
# A slice's outputs leave it through its own small port buffers, whose load
# the top's repair does not mend on a net that a block drives. Each output
# whose net spans more than 200 um gets a strong repeater in the strip next
# to the pin, placed after global placement so that the repairs that follow
# size the long wire behind it; the detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set strip_south_uy [expr {[$core yMin] + ($::env(SOUTH_STRIP_ROWS) - 1) * $row_height}]
set strip_north_ly [expr {[$core yMax] - $::env(NORTH_STRIP_ROWS) * $row_height}]
set repeaters 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "corr_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      if {[$other getInst] eq $slice} {
        set box [$other getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= 200.0} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {[$box yMin] > ($strip_south_uy + $strip_north_ly) / 2 ? $strip_north_ly : $strip_south_uy - $row_height}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slice_output_repeater -net_name slice_output_net
    incr repeaters
  }
}
puts "slice output repeaters: $repeaters"

