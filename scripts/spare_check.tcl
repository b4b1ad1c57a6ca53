foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS SPARE_LIST SPARE_TIE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL spare_check: $name is not set"
    exit 1
  }
}
set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(SPARE_LIST) $map_file] {
  if {![file readable $file]} {
    puts "FAIL spare_check: $file is missing"
    exit 1
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(CHECK_LEVEL)
set tie_masters $::env(SPARE_TIE_CELLS)
set faults 0

proc fault {text} {
  incr ::faults
  if {$::faults <= 50} {
    puts "FAIL $text"
  }
}

# A section passes when it added no fault.
proc section {text start} {
  if {$::faults == $start} {
    puts "PASS $text"
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# LIST
# Each line of the list that the placement stage wrote names a group, an
# instance, its master and its role, spare or tie.
set handle [open $::env(SPARE_LIST)]
set header [gets $handle]
if {$header ne "group\tinstance\tmaster\trole\tx_um\ty_um"} {
  puts "FAIL spare_check: $::env(SPARE_LIST) does not start with the list's header"
  exit 1
}
set listed {}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 0]] || [lindex $fields 3] ni {spare tie}} {
    puts "FAIL spare_check: line $line_number of $::env(SPARE_LIST) cannot be read: $line"
    exit 1
  }
  dict set listed [lindex $fields 1] [lrange $fields 0 3]
}
close $handle
if {![dict size $listed]} {
  puts "FAIL spare_check: $::env(SPARE_LIST) lists no spare cells"
  exit 1
}

set start $faults
set spares {}
set ties {}
set groups {}
dict for {name entry} $listed {
  lassign $entry group -> master role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name of group $group is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fault "$name is a [[$inst getMaster] getName], listed as $master"
    continue
  }
  dict set groups $group 1
  if {$role eq "tie"} {
    dict set ties $name $group
  } else {
    dict set spares $name $group
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fault "[$inst getName] is not in the list"
  }
}
section "list: [dict size $spares] spare cells and [dict size $ties] ties in [dict size $groups] groups, as listed" $start

# MAPPING LIST
# An ECO's mapping list joins spares to the design, one pin to one net a row.
# Every spare that it names is used: its pins must be on the nets of its rows
# and none of its inputs may stay on a tie net. A used spare leaves the tie,
# output and scan checks below, which then hold for the unused spares only.
set used {}
set unused $spares
set unused_word ""
if {$map_file ne ""} {
  set unused_word "unused "
  set rows {}
  set handle [open $map_file]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 3 || "" in [lrange $fields 0 2]} {
      puts "FAIL spare_check: line $line_number of $map_file cannot be read: $line"
      exit 1
    }
    if {[string match spare_* [lindex $fields 0]]} {
      dict lappend rows [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
    }
  }
  close $handle

  set start $faults
  dict for {name pins} $rows {
    if {[dict exists $ties $name]} {
      fault "the map uses tie $name"
      continue
    } elseif {![dict exists $listed $name]} {
      fault "the map names $name, which the spare list lacks"
      continue
    } elseif {![dict exists $spares $name]} {
      continue
    }
    set group [dict get $spares $name]
    set inst [$block findInst $name]
    set logic ""
    foreach row $pins {
      lassign $row pin net_name text
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fault "$name has no pin $pin"
        continue
      }
      set net [$iterm getNet]
      set on [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
      if {$on ne $net_name} {
        fault "$name/$pin is on $on, the map joins it to $net_name"
      }
      if {$text ne "" && [$iterm isOutputSignal]} {
        set logic $text
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fault "$name/[[$iterm getMTerm] getName] is open"
      } elseif {[set driver [driver_of $net]] ne "" && [[[$driver getInst] getMaster] getName] in $tie_masters} {
        fault "$name/[[$iterm getMTerm] getName] is still on the tie net [$net getName]"
      }
    }
    set output [$inst getFirstOutput]
    if {$logic eq "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set logic "drives [string map {\\ {}} [[$output getNet] getName]]"
    }
    puts "INFO used $name in group $group: $logic"
    dict set used $name $group
    dict unset unused $name
  }
  foreach group [lsort -integer -unique [dict values $used]] {
    set in_group [llength [lsearch -all -exact [dict values $spares] $group]]
    set used_in_group [llength [lsearch -all -exact [dict values $used] $group]]
    puts "INFO group $group: $used_in_group of $in_group spares used"
  }
  section "used: [dict size $used] spares joined as the map lists, no input left on a tie net" $start
}

# INPUTS
# Every signal input of a spare hangs on a net that a tie cell of its own
# group drives and nothing else reaches.
set start $faults
dict for {name group} $unused {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "$pin is open"
      continue
    }
    set driver [driver_of $net]
    if {[llength [$net getBTerms]]} {
      fault "$pin is on the port net [$net getName]"
    } elseif {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
      fault "$pin is not driven by a tie cell (net [$net getName])"
    } elseif {![dict exists $ties [[$driver getInst] getName]] || [dict get $ties [[$driver getInst] getName]] != $group} {
      fault "$pin is tied by [[$driver getInst] getName], which is not a tie of group $group"
    }
  }
}
dict for {name group} $ties {
  set net [[[$block findInst $name] getFirstOutput] getNet]
  if {$net eq "NULL" && $map_file ne ""} {
    puts "INFO tie $name of group $group has no load left"
    continue
  } elseif {$net eq "NULL"} {
    fault "tie $name drives nothing"
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set load [[$iterm getInst] getName]
    if {![dict exists $spares $load] || [dict get $spares $load] != $group} {
      fault "tie $name of group $group also drives $load/[[$iterm getMTerm] getName]"
    }
  }
  # A tie whose spares the ECO all took is expected, so it is reported only.
  if {!$loads && $map_file ne ""} {
    puts "INFO tie $name of group $group has no load left on [$net getName]"
  }
}
section "inputs: every ${unused_word}spare input is driven by a tie cell of its group" $start

# OUTPUTS
set start $faults
dict for {name group} $unused {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads} {
      fault "$name/[[$iterm getMTerm] getName] drives [expr {$loads == 1 ? "a load" : "$loads loads"}] on [$net getName]"
    }
  }
}
section "outputs: no ${unused_word}spare output has a load" $start

# SCAN
# A spare flop stays off the chains with its scan enable and scan data tied.
set start $faults
set flops 0
dict for {name group} $unused {
  set inst [$block findInst $name]
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr flops
  foreach pin {SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
      fault "$name/$pin is not tied, so the flop may be on a scan chain"
    }
  }
}
section "scan: $flops ${unused_word}spare flops, none on a chain" $start

# PLACEMENT
# Each cell stands on a row's site grid, upright as the row or mirrored
# about y, and overlaps no other cell.
set start $faults
set upright {R0 {R0 MY} MY {R0 MY} MX {MX R180} R180 {MX R180}}
set core [$block getCoreArea]
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
}
set cells_at {}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach name [concat [dict keys $spares] [dict keys $ties]] {
  set inst [$block findInst $name]
  if {![$inst isPlaced]} {
    fault "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    fault "$name lies outside the core"
    continue
  }
  set on_row 0
  if {[dict exists $rows_at $ly]} {
    foreach row [dict get $rows_at $ly] {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      if {$lx >= [$row_box xMin] && $ux <= [$row_box xMax] && ($lx - [$row_box xMin]) % $site_width == 0
          && [$inst getOrient] in [dict get $upright [$row getOrient]]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    fault [format "%s at (%.3f, %.3f) %s is off the rows' sites" $name [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [$inst getOrient]]
  }
  foreach entry [dict get $cells_at $ly] {
    lassign $entry other_lx other_ux other
    if {$other ne $inst && $lx < $other_ux && $other_lx < $ux} {
      fault "$name overlaps [$other getName]"
    }
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {$lx < [$macro_box xMax] && [$macro_box xMin] < $ux && $ly < [$macro_box yMax] && [$macro_box yMin] < $uy} {
      fault "$name overlaps [$macro getName]"
    }
  }
}
section "placement: every spare and tie on the rows, overlapping nothing" $start

if {$faults} {
  puts "spare_check: $faults faults in $level"
  exit 1
}
if {$map_file ne ""} {
  puts "spare_check: $level passes with [dict size $spares] spare cells ([dict size $used] used) and [dict size $ties] ties in [dict size $groups] groups"
} else {
  puts "spare_check: $level passes with [dict size $spares] spare cells and [dict size $ties] ties in [dict size $groups] groups"
}
