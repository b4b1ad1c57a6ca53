# ANTENNA ECO ON A ROUTED DATABASE
# Puts an antenna diode beside each listed gate pin, or beside a listed pin
# of a hardened block, and routes again only the nets that gained one. A
# diode that stands next to its gate is joined to it on the lowest metal, so
# that the gate is protected while each layer above is etched. Standing cells
# stay where they are; fillers are taken out and laid again.
#
# ECO_ODB           routed database
# ECO_PINS          list of pins, one a line, each with the ratio found
# ECO_DIODE_CELL    antenna diode cell
# ECO_RESULT        database to write
proc fail {text} {
  puts "FAIL eco_antenna: $text"
  exit 1
}
foreach name {ECO_ODB ECO_PINS ECO_DIODE_CELL ECO_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_PINS)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
if {$diode_master eq "NULL"} {
  fail "no cell $::env(ECO_DIODE_CELL)"
}

# PINS
set file [open $::env(ECO_PINS)]
set pins {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)/([^/\s]+)\s+#\s+(.+)$} $line -> inst_name pin_name note]} {
    fail "cannot read the line '$line'"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no connected pin $inst_name/$pin_name"
  }
  lappend pins $iterm
}
close $file
if {![llength $pins]} {
  fail "$::env(ECO_PINS) lists no pin"
}

# EDITS
remove_fillers
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

set touched {}
set index 0
foreach iterm $pins {
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master eco_antenna_$index]
  incr index
  foreach diode_term [$diode getITerms] {
    switch [$diode_term getSigType] {
      POWER {$diode_term connect [$block findNet VDD]}
      GROUND {$diode_term connect [$block findNet VSS]}
      default {$diode_term connect $net}
    }
  }
  # A block's pin lies on its edge, and the diode goes beside it. A cell's
  # diode goes into the row above the cell with its pin in the column of the
  # gate's pin, so that the router can join the two on vertical Metal2
  # rather than by a Metal3 bridge.
  set box [$iterm getBBox]
  if {[[$iterm getInst] isBlock]} {
    $diode setLocation [$box xMin] [$box yMin]
  } else {
    set diode_pin [[$diode_master findMTerm A] getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$diode_pin xMin] - [$diode_pin xMax]) / 2}]
    set y [expr {[lindex [[$iterm getInst] getLocation] 1] + [[[$iterm getInst] getMaster] getHeight]}]
    $diode setLocation $x $y
  }
  $diode setPlacementStatus PLACED
  lappend touched [$net getName]
  puts "INFO [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: diode [$diode getName] on net [$net getName]"
}

detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_RESULT)]_drc.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $::env(ECO_RESULT)
puts "eco_antenna: $index diodes beside [llength $pins] pins, routed"
