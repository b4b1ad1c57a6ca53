# REWIRE
# Each row of the mapping list joins one pin to one net, created when its
# name is new. A spare input leaves its tie net, and a cut pin leaves the net
# it was on. Every net that gains or loses a pin loses its wiring and is
# listed for the router; no instance is added, removed, moved or resized.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set touched [dict create]
set rows 0
set list [open $::env(ECO_MAP)]
while {[gets $list line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_rev1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco_rev1: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco_rev1: no net $net_name, and only eco_* nets are new"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # Placement put the spares and their tie nets under dont_touch.
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {[$old getName] eq $net_name} {
      error "eco_rev1: $inst_name/$pin_name is already on $net_name"
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  incr rows
}
close $list

set nets [lsort [dict keys $touched]]
foreach name $nets {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "eco_rev1: $name is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] > 0} {
    error "eco_rev1: $name has $drivers drivers"
  }
}
set output [open $::env(ECO_NETS) w]
puts $output [join $nets \n]
close $output
write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
puts "eco_rev1: $rows pins joined, [llength $nets] nets to route"

# HELD NETS
proc via_point {shape} {
  set via [expr {[$shape getType] == 1 ? [$shape getTechVia] : [$shape getVia]}]
  set box [$via getBBox]
  return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

# For the router's session every other signal net becomes a special net with
# its wiring as fixed shapes, so that only the listed nets are routed and no
# other wire moves.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      # A via's origin is not the centre of its box when its enclosures differ.
      if {[$shape isVia]} {
        lassign [via_point $shape] x y
        if {[$shape getType] == 1} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        # A special box needs an even size in one direction, so a patch that
        # is odd in both grows by one unit, in this session only.
        set x_max [$shape xMax]
        if {([$shape getDX] % 2) && ([$shape getDY] % 2)} {
          incr x_max 5
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
write_def $::env(ECO_SCRATCH_DEF)
puts "eco_rev1: $held nets held as special wiring"
