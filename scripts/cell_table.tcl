proc fail {text} {
  puts "FAIL $text"
  puts "cell_table: no table"
  exit 1
}

# INPUTS
foreach name {CELL_STAGE CELL_DEF CELL_LEFS CELL_NETLIST CELL_LOGS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set stage $::env(CELL_STAGE)
set stage_steps {floorplan 2 place 3 cts 4 route 5 final 5}
if {![dict exists $stage_steps $stage]} {
  fail "CELL_STAGE is $stage, not one of [dict keys $stage_steps]"
}
foreach file [concat $::env(CELL_LEFS) $::env(CELL_DEF) $::env(CELL_NETLIST)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {![file isdirectory $::env(CELL_LOGS)]} {
  fail "$::env(CELL_LOGS) is missing"
}

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CELL_DEF)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# KINDS
# Cells are sorted by their master first, then by the names that the
# repair steps, the tree builder and the scan stitching give the cells they
# insert. A cell that no rule claims fails the table.
set kinds {
  logic {Logic}
  rebuilt {Logic rebuilt by timing repair}
  sequential {Flip-flops and latches without scan}
  scan {Scan flip-flops}
  clock_gate {Clock gates}
  clock_tree {Clock tree buffers and inverters}
  hold {Hold buffers}
  eco {Hold delay cells of the ECO}
  repair {Repair buffers}
  repeater {Repeaters at the slices' outputs}
  port {Port buffers}
  antenna {Antenna diodes}
  tie {Tie cells}
  spare {Spare cells and their ties}
}
set physical_kinds {fill {Fill cells} decap {Decoupling capacitors} tap {Tap and end cells}}

proc synthesized {name} {
  expr {[regexp {^_[0-9]+_$} $name] || [regexp {[/$\[]} $name]}
}

proc kind_of {name master type drives_clock} {
  if {$type eq "BLOCK"} {
    return macro
  }
  if {[regexp {^spare_[0-9]+_} $name]} {
    return spare
  }
  switch -glob -- $master {
    sg13g2_fill* {return fill}
    sg13g2_decap* {return decap}
    sg13g2_antenna* {return antenna}
    sg13g2_tie* {return tie}
    sg13g2_*lgcp* {return clock_gate}
    sg13g2_sdf* {return scan}
    sg13g2_df* -
    sg13g2_dlh* -
    sg13g2_dll* {return sequential}
  }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    if {[regexp {^hold[0-9]+$} $name]} {
      return hold
    }
    if {[regexp {^eco_hold_[0-9]+$} $name]} {
      return eco
    }
    if {[regexp {^slice_output_repeater[0-9]+$} $name]} {
      return repeater
    }
    if {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_)} $name]} {
      return clock_tree
    }
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|fanout|load_slew|repeater|clone)[0-9]+$} $name]} {
      return repair
    }
    if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_(in|out)_[0-9]+_buffer$} $name]} {
      return port
    }
    if {$drives_clock && ![synthesized $name]} {
      return clock_tree
    }
  }
  if {[synthesized $name]} {
    return logic
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return rebuilt
  }
  return unclassified
}

# Hierarchical names give their unit, the others their pattern.
proc prefix_of {name} {
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit/
  }
  regsub -all {[0-9]+} [lindex [split $name {[$}] 0] N
}

# PLACED CELLS
set count {}
set area {}
set prefixes {}
set macros {}
set unclassified {}
set clock_logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  set kind [kind_of $name [$master getName] [$master getType] $drives_clock]
  if {$kind eq "macro"} {
    dict incr macros [$master getName]
    continue
  }
  if {$kind eq "unclassified"} {
    lappend unclassified "$name ([$master getName])"
    continue
  }
  if {$kind eq "logic" && $drives_clock} {
    incr clock_logic
  }
  dict incr count $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0) \
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr prefixes "$kind [prefix_of $name]"
}
foreach cell [lrange $unclassified 0 19] {
  puts "FAIL cell of no kind: $cell"
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] cells of $level at stage $stage belong to no kind"
}

# SYNTHESIZED NETLIST
# Instances of kit cells, SRAMs and hardened blocks, one a statement.
set stream [open $::env(CELL_NETLIST)]
set netlist [read $stream]
close $stream
set synthesized_count {}
set masters [lmap master [[lindex [[ord::get_db] getLibs] 0] getMasters] {$master getName}]
foreach lib [lrange [[ord::get_db] getLibs] 1 end] {
  lappend masters {*}[lmap master [$lib getMasters] {$master getName}]
}
foreach {-> master name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $netlist] {
  if {$master ni $masters} {
    continue
  }
  set type [[[ord::get_db] findMaster $master] getType]
  set kind [kind_of [string trimleft $name \\] $master $type 0]
  dict incr synthesized_count $kind
}
if {![dict size $synthesized_count]} {
  fail "no kit cell in $::env(CELL_NETLIST)"
}
set synthesized_total 0
dict for {kind number} $synthesized_count {
  if {$kind ne "macro"} {
    incr synthesized_total $number
  }
}

# CELL TABLE
puts ".. list-table:: Standard cells of $level at stage $stage"
puts "   :header-rows: 1"
puts ""
puts "   * - Kind\n     - Cells\n     - Area (um²)\n     - Synthesized\n     - Main name prefixes"
set total 0
set total_area 0.0
foreach {kind text} $kinds {
  set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  set cell_area [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  set from_synthesis [expr {[dict exists $synthesized_count $kind] ? [dict get $synthesized_count $kind] : 0}]
  set top {}
  dict for {key number_of} $prefixes {
    if {[lindex $key 0] eq $kind} {
      lappend top [list [lindex $key 1] $number_of]
    }
  }
  set top [lrange [lsort -integer -decreasing -index 1 $top] 0 2]
  set top_text [join [lmap entry $top {format "``%s`` (%d)" {*}$entry}] ", "]
  puts [format "   * - %s\n     - %d\n     - %.0f\n     - %d\n     - %s" $text $number $cell_area $from_synthesis $top_text]
  incr total $number
  set total_area [expr {$total_area + $cell_area}]
}
puts [format "   * - Total\n     - %d\n     - %.0f\n     - %d\n     -" $total $total_area $synthesized_total]
puts ""

puts ".. list-table:: Physical cells of $level at stage $stage"
puts "   :header-rows: 1"
puts ""
puts "   * - Kind\n     - Cells\n     - Area (um²)"
foreach {kind text} $physical_kinds {
  set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  set cell_area [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  puts [format "   * - %s\n     - %d\n     - %.0f" $text $number $cell_area]
}
puts ""
dict for {master number} $macros {
  puts "INFO macro $master: $number placed"
}
if {$clock_logic} {
  puts "INFO $clock_logic synthesized cells drive clock nets and count as logic"
}

# FANOUT
# Antenna diodes are left out of the count.
set fanouts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    } elseif {[$iterm isOutputSignal]} {
      set driver "[string map {\\ {}} [[$iterm getInst] getName]] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    } else {
      set driver "port [$bterm getName]"
    }
  }
  lappend fanouts [list [string map {\\ {}} [$net getName]] $sinks $driver [$net getSigType]]
}
puts ".. list-table:: Nets of highest fanout in $level at stage $stage"
puts "   :header-rows: 1"
puts ""
puts "   * - Net\n     - Fanout\n     - Driver\n     - Use"
foreach entry [lrange [lsort -integer -decreasing -index 1 $fanouts] 0 9] {
  lassign $entry net sinks driver use
  puts [format "   * - ``%s``\n     - %d\n     - ``%s``\n     - %s" $net $sinks $driver [string tolower $use]]
}
puts ""

# FLOW LOGS
# Insertions and removals that the flow's steps report, up to this stage.
set last_step [dict get $stage_steps $stage]
set logs [lsort [glob -nocomplain -directory $::env(CELL_LOGS) {[2-5]_*.log}]]
set logs [lmap log $logs {expr {[string index [file tail $log] 0] <= $last_step ? $log : [continue]}}]
if {![llength $logs]} {
  fail "no flow log up to step $last_step in $::env(CELL_LOGS)"
}
set changes {}
foreach log $logs {
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {\[INFO ((?:RSZ|CTS|GRT)-[0-9]+)\]\s+((?:Inserted|Removed|Created|Rebuilt) ([0-9]+) .*)$} $line -> id text number]
        && [regexp {buffers|tie|diodes|cells|instances|inverters|cones} $text]} {
      lappend changes [list [file rootname [file tail $log]] $id $text $number]
    }
  }
  close $stream
}
if {![llength $changes]} {
  fail "the flow logs report no inserted or removed cell"
}
puts ".. list-table:: Cells inserted and removed by the flow of $level up to stage $stage"
puts "   :header-rows: 1"
puts ""
puts "   * - Step\n     - Message\n     - Report"
foreach entry $changes {
  lassign $entry step id text
  puts "   * - $step\n     - $id\n     - $text"
}
puts ""

proc logged {pattern} {
  set sum 0
  foreach entry $::changes {
    if {[regexp $pattern [lindex $entry 2]]} {
      incr sum [lindex $entry 3]
    }
  }
  return $sum
}
proc placed {kind} {
  expr {[dict exists $::count $kind] ? [dict get $::count $kind] : 0}
}

# The loads of the tie cells, by master and pin.
set tie_loads 0
set tie_pins {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr tie_loads
            dict incr tie_pins "[[[$load getInst] getMaster] getName]/[regsub {\[[0-9]+\]$} [[$load getMTerm] getName] {}]"
          }
        }
      }
    }
  }
}
set tie_synthesized [expr {[dict exists $synthesized_count tie] ? [dict get $synthesized_count tie] : 0}]
puts "INFO synthesized netlist: $synthesized_total standard cells, $tie_synthesized tie cells"
puts "INFO tie cells: $tie_synthesized synthesized, [logged {^Inserted [0-9]+ tie }] written one a load by the tie repair,\
  [logged {^Removed [0-9]+ tie }] removed where a neighbour serves the load, [placed tie] placed for $tie_loads loads"
set tie_pins [lsort -integer -decreasing -stride 2 -index 1 $tie_pins]
puts "INFO tie loads by pin: [join [lmap {pin number} [lrange $tie_pins 0 11] {format "%s %d" $pin $number}] {, }]"
puts "INFO hold buffers: [placed hold] placed, [logged {^Inserted [0-9]+ hold buffers}] inserted in the logs"
puts "INFO clock tree: [placed clock_tree] buffers and inverters placed, [logged {^Created [0-9]+ clock buffers}] created in the logs"
puts "INFO repair buffers: [placed repair] placed, [logged {^Inserted [0-9]+ buffers}] inserted and [logged {^Removed [0-9]+ buffers}] removed in the logs"
puts "INFO port buffers: [placed port] placed, [logged {^Inserted [0-9]+ \S+ (input|output) buffers}] inserted in the logs"
puts "INFO antenna diodes: [placed antenna] placed, [logged {^Inserted [0-9]+ diodes}] inserted in the logs"
puts "cell_table: $total standard cells of $level at stage $stage, every one of a kind"
