# SCAN CHAINS
# SCAN_CHAINS pairs a clock with the indexes of its chains, such as
# {clk_core {0 1}}. The flops of each clock are cut into chains by x, and each
# chain runs in bands up its west half and down its east half, so that both
# ends lie on the south edge next to the scan pins.
set block [ord::get_db_block]
set ::band_height [expr {4 * 3.78}]
set ::first_stage_patterns [expr {[info exists ::env(SYNC_FIRST_STAGES)] ? $::env(SYNC_FIRST_STAGES) : {}}]

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc flop_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Sign-off wants a buffer at every port that switches, so a scan port meets
# logic through one placed next to its pin; the placer legalizes it.
proc add_port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set name [string map {\[ _ \] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  foreach iterm [$buffer getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }

  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc drive_port {bterm net} {
  set name [string map {\[ _ \] {}} [$bterm getName]]
  set port_net [odb::dbNet_create [ord::get_db_block] ${name}_port]
  add_port_buffer $bterm $net $port_net
  $bterm connect $port_net
}

proc receive_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set plain [string map {\[ _ \] {}} $name]
  set inner_net [odb::dbNet_create [ord::get_db_block] ${plain}_inner]
  add_port_buffer $bterm [port_net $name] $inner_net
  return $inner_net
}

# A tie cell left without loads goes with its net.
proc drop_unused_tie {net} {
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

proc band_order {flops ascending} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / [dbu $::band_height]}]
    if {!$ascending} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc is_first_stage {flop} {
  foreach pattern $::first_stage_patterns {
    if {[string match $pattern [string map {\\ {}} [$flop getName]]]} {
      return 1
    }
  }
  return 0
}

# Before the tree the core clock's sources also reach the core flops' clock
# pins, where the constraints stop them, so a flop takes the chain of the
# first clock in SCAN_CHAINS that reaches it.
set stitched {}
foreach {clock chains} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
      dict set stitched [$inst getName] $clock
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set share [expr {int(ceil([llength $flops] / double([llength $chains])))}]

  foreach index $chains {
    set members [lrange $flops 0 [expr {$share - 1}]]
    set flops [lrange $flops $share end]
    set half [expr {[llength $members] / 2}]
    set order [concat [band_order [lrange $members 0 [expr {$half - 1}]] 1] \
                      [band_order [lrange $members $half end] 0]]

    # A chain must not end on a synchronizer's first stage, whose value is
    # unknown in capture, so the last other flop is moved to the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [is_first_stage [lindex $order $last]]} {incr last -1} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [receive_port scan_in\[$index\]]
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set previous [flop_net $flop Q]
    }

    # The scan output is tied low in the netlist until it is stitched.
    set output [$block findBTerm scan_out\[$index\]]
    set tie_net [$output getNet]
    $output disconnect
    drive_port $output $previous
    drop_unused_tie $tie_net
    puts "scan chain $index on $clock: [llength $order] flops, ends at [[lindex $order end] getName]"
  }
}

# CHAINS OF HARDENED BLOCKS
# SCAN_BLOCK_CHAINS pairs a block's master with the first port chain that its
# instances take, in name order, such as {corr_slice 0}. The RTL ties the
# blocks' scan inputs low and leaves their outputs open.
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach {master first} $::env(SCAN_BLOCK_CHAINS) {
    set index $first
    set instances [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}}]]
    foreach name $instances {
      set inst [$block findInst $name]
      for {set pin 0} {[$inst findITerm scan_in\[$pin\]] ne "NULL"} {incr pin} {
        set block_input [$inst findITerm scan_in\[$pin\]]
        set tie_net [$block_input getNet]
        $block_input disconnect
        drop_unused_tie $tie_net
        $block_input connect [receive_port scan_in\[$index\]]

        set output [$block findBTerm scan_out\[$index\]]
        set tie_net [$output getNet]
        $output disconnect
        drop_unused_tie $tie_net
        drive_port $output [flop_net $inst scan_out\[$pin\]]
        puts "scan chain $index through [string map {\\ {}} $name] chain $pin"
        incr index
      }
    }
  }
}
