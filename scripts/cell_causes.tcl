proc fail {text} {
  puts "FAIL $text"
  puts "cell_causes: no list"
  exit 1
}

# INPUTS
foreach name {CAUSES_ODB CAUSES_LIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CAUSES_ODB)]} {
  fail "$::env(CAUSES_ODB) is missing"
}
read_db $::env(CAUSES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  fail "$::env(CAUSES_ODB) holds no instance"
}

# CLOCK NETWORK
# Forward from every clock input port through each cell that is not a
# register; a clock gate passes the clock only from its CLK pin. Each cell
# keeps the ports and the last clock gates that reach it. Flops, SRAMs and
# slices end the walk.
set drives_clock {}
set roots {}
set gates {}
set seen {}
set frontier {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
    lappend frontier [list $net [$bterm getName] {}]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net root gate
    set key [list [$net getName] $root $gate]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set roots $name $root 1
      if {$gate ne ""} {
        dict set gates $name $gate 1
      }
      if {[$inst isBlock] || [regexp {^sg13g2_(sdf|df|dlh|dll)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set drives_clock $name 1
          lappend next [list [$output getNet] $root [expr {[string match *lgcp* $master] ? $name : $gate}]]
        }
      }
    }
  }
  set frontier $next
}

# LIST
# Fill cells are left out, since the DEF holds them all.
set stream [open $::env(CAUSES_LIST) w]
puts $stream "instance\tmaster\ttype\tstatus\tclock\tclocks\tgates"
set written 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set clocks [expr {[dict exists $roots $name] ? [join [lsort [dict keys [dict get $roots $name]]] ,] : "-"}]
  set behind [expr {[dict exists $gates $name] ? [join [lsort [dict keys [dict get $gates $name]]] ,] : "-"}]
  puts $stream [join [list [string map {\\ {}} $name] [$master getName] [$master getType] [$inst getPlacementStatus] \
    [dict exists $drives_clock $name] $clocks [string map {\\ {}} $behind]] \t]
  incr written
}
close $stream
puts "cell_causes: $written cells of [$block getName] in [file tail $::env(CAUSES_ODB)], [dict size $drives_clock] driving clock nets"
