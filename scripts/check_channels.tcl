foreach name {CHECK_DEF CHECK_LEFS CHECK_STAGE} {
  if {![info exists ::env($name)]} {
    puts "FAIL check_channels: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
  if {![file readable $file]} {
    puts "FAIL check_channels: $file is missing"
    exit 1
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
set faults 0

proc microns {value} {
  expr {$value / double($::dbu)}
}

# SLICE ROW
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "corr_slice" ? $inst : [continue]}}]
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
if {[llength $slices] < 2} {
  puts "FAIL check_channels: [llength $slices] slices in the layout, no channel to check"
  exit 1
}

# Fill, taps, decaps and antenna diodes may stand anywhere; any other cell
# makes a channel more than a routing channel.
proc is_logic {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  if {[regexp {fill|decap|tap|antenna} [$master getName]]} {
    return 0
  }
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# CHANNELS
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set lx [$west_box xMax]
  set ux [$east_box xMin]
  set ly [expr {max([$west_box yMin], [$east_box yMin])}]
  set uy [expr {min([$west_box yMax], [$east_box yMax])}]
  set label "[$west getName] to [$east getName]"
  if {$ux <= $lx || $uy <= $ly} {
    puts "FAIL channel $label: the slices overlap or do not face each other"
    incr faults
    continue
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![is_logic [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      lappend cells [$inst getName]
    }
  }
  set width [microns [expr {$ux - $lx}]]
  if {[llength $cells]} {
    puts [format "FAIL channel %s, %.2f um wide, holds %d cells, first %s" $label $width [llength $cells] [lindex $cells 0]]
    incr faults
  } else {
    puts [format "PASS channel %s, %.2f um wide, plain" $label $width]
  }
}

if {$faults} {
  puts "check_channels: $faults channels fail at stage $stage"
  exit 1
}
puts "check_channels: every channel is plain at stage $stage"
