# The core clock merge of eco/core_clock_mux.patch on the routed top: an
# inverter after each clock gate and a NAND in place of the OR. Standing
# cells keep their places, and only the nets of the changed cells are routed
# again.
proc fail {text} {
  puts "FAIL eco_clock_mux: $text"
  exit 1
}
foreach name {ECO_ODB ECO_RESULT ECO_ROUTE_TCL ECO_MIN_LAYER ECO_MAX_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_ROUTE_TCL)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no connected pin [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return $master
}

# STARTING POINT
set pll_gate [find_inst u_clock_mux/u_pll_gate]
set fab_gate [find_inst u_clock_mux/u_fab_gate]
set old_merge [find_inst u_clock_mux/u_merge]
set test_mux [find_inst u_clock_mux/u_test_mux]
if {[[$old_merge getMaster] getName] ne "sg13g2_or2_2"} {
  fail "u_clock_mux/u_merge is [[$old_merge getMaster] getName], not the released sg13g2_or2_2"
}
if {[[$test_mux getMaster] getName] ne "sg13g2_mux2_2"} {
  fail "u_clock_mux/u_test_mux is [[$test_mux getMaster] getName], not the released sg13g2_mux2_2"
}
set pll_gated [pin_net $pll_gate GCLK]
set fab_gated [pin_net $fab_gate GCLK]
set mission_clk [pin_net $old_merge X]
if {[pin_net $old_merge A] ne $pll_gated || [pin_net $old_merge B] ne $fab_gated} {
  fail "u_clock_mux/u_merge does not merge the two gated clocks"
}
if {[pin_net $test_mux A0] ne $mission_clk} {
  fail "u_clock_mux/u_test_mux does not take the merged clock on A0"
}
set touched [list $pll_gated $fab_gated $mission_clk]

remove_fillers
source $::env(ECO_ROUTE_TCL)
global_route -start_incremental

# LOCK THE STANDING CELLS
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}

# NAND MERGE
# The new merge keeps the name and the place of the OR that it replaces.
set merge_location [$old_merge getLocation]
set merge_orient [$old_merge getOrient]
set merge_status [$old_merge getPlacementStatus]
odb::dbInst_destroy $old_merge
set merge [odb::dbInst_create $block [find_master sg13g2_nand2_2] u_clock_mux/u_merge]
$merge setOrient $merge_orient
$merge setLocation {*}$merge_location
$merge setPlacementStatus $merge_status

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}
set pll_gated_n [new_net u_clock_mux/pll_gated_n]
set fab_gated_n [new_net u_clock_mux/fab_gated_n]
lappend touched $pll_gated_n $fab_gated_n
[$merge findITerm A] connect $pll_gated_n
[$merge findITerm B] connect $fab_gated_n
[$merge findITerm Y] connect $mission_clk

# INVERTERS
# Each goes into the row above its clock gate, over the gate's output pin,
# and the legalizer takes it to the nearest free sites.
set gate_row_y [lindex [$pll_gate getLocation] 1]
set row_above {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $gate_row_y + [[$pll_gate getMaster] getHeight]} {
    set row_above $row
  }
}
if {$row_above eq ""} {
  fail "no row above the clock gates"
}
set inverter_master [find_master sg13g2_inv_8]
foreach {name gate gated gated_n} [list u_clock_mux/u_pll_invert $pll_gate $pll_gated $pll_gated_n \
    u_clock_mux/u_fab_invert $fab_gate $fab_gated $fab_gated_n] {
  set inverter [odb::dbInst_create $block $inverter_master $name]
  [$inverter findITerm A] connect $gated
  [$inverter findITerm Y] connect $gated_n
  set gclk [[$gate findITerm GCLK] getBBox]
  $inverter setOrient [$row_above getOrient]
  $inverter setLocation [expr {[$gclk xMax] - [$inverter_master getWidth]}] [lindex [$row_above getOrigin] 1]
  $inverter setPlacementStatus PLACED
}

# SUPPLIES OF THE NEW CELLS
foreach name {u_clock_mux/u_pll_invert u_clock_mux/u_fab_invert u_clock_mux/u_merge} {
  foreach iterm [[find_inst $name] getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
}

detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
foreach name {u_clock_mux/u_pll_invert u_clock_mux/u_fab_invert} {
  set inst [find_inst $name]
  puts "INFO $name at [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}] um"
}

# ROUTING
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "INFO net [$net getName] routed again"
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -output_drc [file rootname $::env(ECO_RESULT)]_drc.rpt

# FILL
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(ECO_RESULT)
puts "eco_clock_mux: 2 inverters added, the merge replaced, [llength [lsort -unique $touched]] nets routed again"
