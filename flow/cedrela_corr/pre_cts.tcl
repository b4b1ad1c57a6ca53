# CORE CLOCK STRUCTURE
# The core clock leaves the mux at the middle of the south strip and feeds
# three parts that the tree builder must not balance against each other: the
# slices, whose own trees add about 1.4 ns, the core flops of the south strip
# next to the root, and those of the north strip beyond the slice row. Each
# part gets its own net here. The slices hang on a fixed branch of equal
# arms, and the north strip on a trunk up the channel nearest the root; the
# builder then makes a tree behind the trunk and one in the south strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set strip_y [expr {[$core yMin] + ($::env(SOUTH_STRIP_ROWS) - 1) * $row_height}]
set north_y [expr {[$core yMax] - $::env(NORTH_STRIP_ROWS) * $row_height}]
set clock_cell sg13g2_buf_16

proc add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets end in _net, because a net may not share its name with a cell.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

set mux [$block findInst u_clock_mux/u_test_mux]
set root_net [[$mux findITerm X] getNet]
set root_x [lindex [$mux getLocation] 0]
set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set slice_pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap iterm $loads {expr {[[$iterm getInst] isBlock] && [[[$iterm getInst] getMaster] getName] eq "corr_slice" ? $iterm : [continue]}}]]
set fixed_cells {}
foreach iterm $loads {
  $iterm disconnect
}

# SLICE BRANCH
# One arm west and one east, each split halfway between its two slices, with
# a repeater halfway to the split: every slice pin sees four buffers.
set branch_net [new_net slice_clock_root]
lappend fixed_cells [add_buffer $clock_cell slice_clock_root $root_x $strip_y $root_net $branch_net]
foreach side {west east} pair [list [lrange $slice_pins 0 1] [lrange $slice_pins 2 3]] {
  set pin_x [lmap iterm $pair {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
  set split_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
  set trunk_net [new_net slice_clock_${side}_trunk]
  lappend fixed_cells [add_buffer $clock_cell slice_clock_${side}_repeater [expr {($root_x + $split_x) / 2}] $strip_y \
    $branch_net $trunk_net]
  set split_net [new_net slice_clock_${side}_split]
  lappend fixed_cells [add_buffer $clock_cell slice_clock_${side}_split $split_x $strip_y $trunk_net $split_net]
  foreach iterm $pair x $pin_x {
    set slice [[$iterm getInst] getName]
    set leaf_net [new_net ${slice}_clock]
    lappend fixed_cells [add_buffer $clock_cell ${slice}_clock_driver $x $strip_y $split_net $leaf_net]
    $iterm connect $leaf_net
  }
}

# NORTH TRUNK
# Up the channel nearest the root as one plain wire, since no cell may stand
# in a channel, from a driver at the root to one in the north strip.
set slice_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "corr_slice" ? [$inst getBBox] : [continue]}}]]
set channel_x {}
foreach west [lrange $slice_boxes 0 end-1] east [lrange $slice_boxes 1 end] {
  lappend channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
}
set trunk_x [lindex [lsort -command [list apply {{root a b} {expr {abs($a - $root) - abs($b - $root)}}} $root_x] $channel_x] 0]
set trunk_net [new_net core_clock_trunk]
lappend fixed_cells [add_buffer $clock_cell core_clock_trunk $trunk_x $strip_y $root_net $trunk_net]
set north_net [new_net core_clock_north]
lappend fixed_cells [add_buffer $clock_cell core_clock_north $trunk_x $north_y $trunk_net $north_net]

# SOUTH AND NORTH CORE FLOPS
set south_net [new_net core_clock_south]
lappend fixed_cells [add_buffer $clock_cell core_clock_south [expr {$root_x + round(4.0 * $dbu)}] $strip_y $root_net $south_net]
foreach iterm $loads {
  if {[[$iterm getInst] isBlock] && [[[$iterm getInst] getMaster] getName] eq "corr_slice"} {
    continue
  }
  if {[lindex [[$iterm getInst] getLocation] 1] < $north_y} {
    $iterm connect $south_net
  } else {
    $iterm connect $north_net
  }
}

# CLOCK GATES
# The clock gates on the north and south nets move to drivers of their own
# beside the north and south drivers. Each gate's own tree then stands in
# for the flops' tree that it skips, and post_cts.tcl pads the gates' nets to
# the same mean arrival.
set gate_nets {}
foreach side {north south} input [list $trunk_net $root_net] \
    x [list [expr {$trunk_x + round(8.0 * $dbu)}] [expr {$root_x + round(12.0 * $dbu)}]] y [list $north_y $strip_y] {
  set gates [lmap iterm [[set ${side}_net] getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" ? $iterm : [continue]}}]
  if {![llength $gates]} {
    continue
  }
  set gate_net [new_net core_clock_${side}_gates]
  lappend fixed_cells [add_buffer $clock_cell core_clock_${side}_gates $x $y $input $gate_net]
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $gate_net
  }
  lappend gate_nets $gate_net
}

foreach inst $fixed_cells {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement

# CLOCK TREES
# Each clock gets a tree of its own from its pin, from behind its test mux,
# or behind the structure above. Without the list the builder hangs the
# mux's clock gates on the fabric tree, 1.5 ns down, and the core clock in
# f2 with them.
proc net_of {pin} {
  get_full_name [get_nets -of_objects [get_pins $pin]]
}
set clock_nets [list clk_pll clk_fab clk_smp scan_clk [net_of u_fab_test_mux/u_cell/X] [net_of u_smp_test_mux/u_cell/X] \
  [$south_net getName] [$north_net getName]]

# The gates' nets and every net behind a gate get trees too, because the
# builder makes none behind a gate that is not listed.
set gated_nets {}
foreach net $gate_nets {
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
puts "clock gates: [llength $gated_nets] gated nets"
lappend clock_nets {*}$gated_nets

set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets $clock_nets {*}$::env(CTS_TOOL_ARGS)]
