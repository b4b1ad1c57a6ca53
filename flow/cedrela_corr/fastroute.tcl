# ROUTING LAYERS
# The top routes Metal2 to TopMetal1 and keeps TopMetal2 for power.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# CAPACITY
# Metal2 to Metal4 lose tracks to pin access only where there are cell rows,
# in the two strips. The channels between the slices, the channels round the
# slice row and the slices' TopMetal1 hold no rows: the wires between the
# strips and from the slices' pins run there and keep all their tracks.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set slices [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "corr_slice" ? [list [expr {[[$inst getBBox] xMin] / $dbu}] \
    [expr {[[$inst getBBox] yMin] / $dbu}] [expr {[[$inst getBBox] xMax] / $dbu}] [expr {[[$inst getBBox] yMax] / $dbu}]] : [continue]}}]]
set channel [expr {[lindex $slices 1 0] - [lindex $slices 0 2]}]
set south_uy [expr {[lindex $slices 0 1] - $channel}]
set north_ly [expr {[lindex $slices 0 3] + $channel}]

# Where a channel meets a strip, the wires between the strips turn into it:
# one global routing cell either side of each channel keeps all its Metal2
# tracks through the strips.
set mouth 7.2
set edges [list [expr {[$core xMin] / $dbu}]]
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lappend edges [expr {[lindex $west 2] - $mouth}] [expr {[lindex $east 0] + $mouth}]
}
lappend edges [expr {[$core xMax] / $dbu}]
foreach {strip_ly strip_uy} [list [expr {[$core yMin] / $dbu}] $south_uy $north_ly [expr {[$core yMax] / $dbu}]] {
  foreach {lx ux} $edges {
    set_global_routing_region_adjustment [list $lx $strip_ly $ux $strip_uy] -layer Metal2 -adjustment 0.65
    set_global_routing_region_adjustment [list $lx $strip_ly $ux $strip_uy] -layer Metal4 -adjustment 0.15
  }
  foreach {lx ux} [list [lindex $edges 0] [lindex $edges end]] {
    set_global_routing_region_adjustment [list $lx $strip_ly $ux $strip_uy] -layer Metal3 -adjustment 0.35
  }
}
