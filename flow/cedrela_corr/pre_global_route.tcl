# ANTENNA CELLS AT THE SLICES
# A diode goes beside each slice input pin and beside each gate that a slice
# output drives, so that a long wire across the slice edge can be joined to
# one near its gate; pins in the slice row's keep-out get theirs in the
# nearest strip.
# The flow sources this file inside a procedure, so what the procedure below
# shares is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set ::south_uy [expr {[$core yMin] + ($::env(SOUTH_STRIP_ROWS) - 1) * $row_height}]
set ::north_ly [expr {[$core yMax] - $::env(NORTH_STRIP_ROWS) * $row_height}]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {net x y} {
  global diode_master diodes south_uy north_ly
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $diode_master slice_antenna_$diodes]
  incr diodes
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
      default {$iterm connect $net}
    }
  }
  if {$y > $south_uy && $y < $north_ly} {
    set y [expr {$y - $south_uy < $north_ly - $y ? $south_uy : $north_ly}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "corr_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "slice antenna diodes: $::diodes"
detailed_placement
check_placement
