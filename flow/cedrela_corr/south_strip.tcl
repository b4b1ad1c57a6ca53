# SOUTH STRIP CELLS
# Synthesis keeps module names on registers and kit cells alone, so the
# strip's modules are found by those names, and their logic by connectivity:
# a cell joins when every load of its outputs is already in the strip. Cones
# that also feed the north strip, and nets to ports, stay free.
proc south_strip_cells {block patterns} {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }

  set queue [dict values $members]
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach input [$inst getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
          continue
        }
        foreach output [$net getITerms] {
          set driver [$output getInst]
          if {![$output isOutputSignal] || [dict exists $members [$driver getName]]
              || [$driver isBlock] || [[$driver getMaster] isSequential]} {
            continue
          }
          if {[feeds_only $driver $members]} {
            dict set members [$driver getName] $driver
            lappend next $driver
          }
        }
      }
    }
    set queue $next
  }
  dict values $members
}

proc feeds_only {inst members} {
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}
