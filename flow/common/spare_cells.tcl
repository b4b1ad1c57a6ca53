# SPARE CELLS
# SPARE_CELLS pairs each kind of spare cell with its count in a group, such
# as {sg13g2_inv_2 2 sg13g2_sdfrbpq_1 1}. A group takes two rows from each
# point of a grid of SPARE_PITCH um over the core, centred on it in x, where
# it clears the macros, the placement blockages and the fixed cells. The
# detailed placement that follows legalizes the groups with the rest.
# Without SPARE_CELLS the level gets no spares.
set list_name [file join $::env(LEVEL_BUILD) spares.tsv]
file delete $list_name
if {![info exists ::env(SPARE_CELLS)] || [string trim $::env(SPARE_CELLS)] eq ""} {
  puts "spare cells: none, SPARE_CELLS is empty"
  return
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
# The placement stage drops the platform's tie settings.
set tie_master [$db findMaster sg13g2_tielo]
set tie_port L_LO
set tie_fanout 8 ;# Liberty's fanout limit

proc connect_supply {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
}

# ONE GROUP
set kinds {}
set inputs 0
foreach {name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  lappend kinds $master $count
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]

# The cells, widest first, go to the shorter of the two rows.
set members {}
foreach {master count} $kinds {
  set kind [string map {sg13g2_ {}} [$master getName]]
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $master ${kind}_$index]
  }
}
for {set index 0} {$index < $ties} {incr index} {
  lappend members [list $tie_master tie_$index]
}
set members [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $members]
set rows_of_group {{} {}}
set widths {0 0}
foreach member $members {
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset rows_of_group $row end+1 $member
  lset widths $row [expr {[lindex $widths $row] + [[lindex $member 0] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]

# OBSTACLES
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [$inst getBBox]
  }
}
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
}

proc row_under {rows_at x y width} {
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc box_is_clear {obstacles lx ly ux uy} {
  foreach box $obstacles {
    if {$lx < [$box xMax] && [$box xMin] < $ux && $ly < [$box yMax] && [$box yMin] < $uy} {
      return 0
    }
  }
  return 1
}

# GRID
set list_file [open $list_name w]
puts $list_file "group\tinstance\tmaster\trole\tx_um\ty_um"
set group 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + 2 * $row_height <= [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $group_width / 2 <= [$core xMax]} {incr x $pitch} {
    set lx [expr {[$core xMin] + ($x - $group_width / 2 - [$core xMin]) / $site_width * $site_width}]
    set ly [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    if {$lx < [$core xMin] || ![box_is_clear $obstacles $lx $ly [expr {$lx + $group_width}] [expr {$ly + 2 * $row_height}]]} {
      continue
    }
    set rows [list [row_under $rows_at $lx $ly $group_width] [row_under $rows_at $lx [expr {$ly + $row_height}] $group_width]]
    if {"" in $rows} {
      continue
    }

    set cells {}
    foreach row $rows row_members $rows_of_group {
      set cell_x $lx
      lassign [$row getOrigin] -> cell_y
      foreach member $row_members {
        lassign $member master suffix
        set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
        connect_supply $inst
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [$master getWidth]}]
        lappend cells $inst
      }
    }

    # Ties in turn, so that each drives at most tie_fanout inputs.
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
      set net [odb::dbNet_create $block spare_${group}_tie_${index}_net]
      [[$block findInst spare_${group}_tie_$index] findITerm $tie_port] connect $net
      lappend tie_nets $net
    }
    set next 0
    foreach inst $cells {
      set role [expr {[$inst getMaster] eq $tie_master ? "tie" : "spare"}]
      puts $list_file [format "%d\t%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] $role \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {$role eq "tie"} {
        continue
      }
      # The flop's clock pin reads as CLOCK in the database, not SIGNAL.
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          $iterm connect [lindex $tie_nets [expr {$next % $ties}]]
          incr next
        }
      }
    }
    incr group
  }
}
close $list_file
if {!$group} {
  error "no group of spare cells fits the core at a pitch of $::env(SPARE_PITCH) um"
}

# Repair, buffer removal and tie repair would otherwise size, remove or
# split the spares and their tie nets in later stages.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
set group_area [expr {([lindex $widths 0] + [lindex $widths 1]) * double($row_height) / $dbu / $dbu}]
puts [format "spare cells: %d groups of %d cells and %d ties, %d instances, %.0f um2" \
  $group [expr {[llength $members] - $ties}] $ties [llength [get_cells spare_*]] [expr {$group * $group_area}]]
