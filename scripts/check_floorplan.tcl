# Run in openroad: CHECK_LEVEL, CHECK_STAGE (floorplan or place), CHECK_DEF
# and CHECK_LEFS (technology first) come from the environment, and the
# routing layers from the level's limits and flow settings. Utilization is
# judged on the floorplan, keep-outs and chains on the placed design.
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set project [file normalize [file join [file dirname [info script]] ..]]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc pass {text} {
  puts "PASS $text"
}

# A section passes when it added no fault.
proc section {text start} {
  if {[llength $::faults] == $start} {
    pass $text
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern [plain $name]]} {
      return 1
    }
  }
  return 0
}

# TARGETS
# Utilization counts standard cells and macros over the core of the
# floorplan, after the scan flops came in and before placement adds buffers.
# The core is sized for 52% from the synthesized cells with their scan twins;
# whole rows and the floorplan's setup sizing move that by well under a
# point, so one point either way is allowed. Repair and the clock tree add
# more later, which this check does not judge.
set targets {
  corr_slice {
    utilization {52.0 1.0}
    edges {
      south {sample_* clk_core rst_core_n scan_en scan_in* scan_out*}
      north {cfg_* code_* acc_* status_*}
    }
    macros {
      RM_IHPSG13_1P_512x32_c2_bm_bist {south 2}
      RM_IHPSG13_2P_512x32_c2_bm_bist {north 1}
    }
    keep_out {12.0 4.0}
    chains {0 {} 1 {}}
    slices {}
  }
  cedrela_corr {
    utilization {}
    edges {
      north {rst_fab_n rst_core_n rst_smp_n s_axil_* m_axis_* irq}
      south {smp_i* smp_q* clk_smp ant_sel* clk_pll clk_fab}
      west {scan_clk scan_en test_mode scan_in* scan_out*}
    }
    north_order {
      rst_fab_n rst_core_n rst_smp_n
      s_axil_awaddr s_axil_awprot s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid
      s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arprot s_axil_arvalid
      s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
      m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast irq
    }
    macros {
      RM_IHPSG13_2P_512x32_c2_bm_bist {north 2}
    }
    keep_out {12.0 4.0}
    chains {0 slice 1 slice 2 slice 3 slice 4 slice 5 slice 6 slice 7 slice 8 {} 9 {} 10 {}}
    slices {corr_slice 4 30.0}
  }
}
set target [dict get $targets $level]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$stage eq "floorplan" && [llength [dict get $target utilization]]} {
  lassign [dict get $target utilization] aim tolerance
  if {abs($utilization - $aim) > $tolerance} {
    fault [format "utilization %.1f%%, aim %.1f%% +/- %.1f" $utilization $aim $tolerance]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
} else {
  puts [format "INFO utilization %.1f%% (cells and blocks over the core)" $utilization]
}

# PIN SIDES
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

set misplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted {}
  dict for {side patterns} [dict get $target edges] {
    if {[matches $patterns $name]} {
      set wanted $side
    }
  }
  if {$wanted eq ""} {
    fault "pin $name belongs to no edge of the plan"
    incr misplaced
  } elseif {[side_of $bterm] ne $wanted} {
    fault "pin $name is on the [side_of $bterm] edge, not $wanted"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "pin sides"
}

if {[dict exists $target north_order]} {
  set previous -1
  set last_name ""
  set out_of_order 0
  foreach base [dict get $target north_order] {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ne $base && ![string match $base\\\[* $name]} {
        continue
      }
      set x [[$bterm getBBox] xMin]
      if {$x < $previous} {
        fault "north pin $name stands west of $last_name, against the CPU subsystem's order"
        incr out_of_order
      }
    }
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || [string match $base\\\[* $name]} {
        set previous [expr {max($previous, [[$bterm getBBox] xMax])}]
        set last_name $name
      }
    }
  }
  if {!$out_of_order} {
    pass "north pin order"
  }
}

# MACROS
# The memories' pins lie on the bottom edge of their LEF, so an unmirrored
# memory faces south. Each must touch its core edge and face the logic.
set facing {R0 south MY south MX north R180 north}
set start [llength $faults]
dict for {master_name placement} [dict get $target macros] {
  lassign $placement edge count
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr found
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set wanted_facing [expr {$edge eq "south" ? "north" : "south"}]
    set gap [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    if {$gap != 0} {
      fault [format "%s stands %.2f um off the %s core edge" $name [microns $gap] $edge]
    }
    if {![dict exists $facing $orient] || [dict get $facing $orient] ne $wanted_facing} {
      fault "$name in $orient does not face its pins $wanted_facing to the logic"
    }

    if {$stage ne "place"} {
      continue
    }

    # keep-outs
    lassign [dict get $target keep_out] pin_margin side_margin
    set pin_side [expr {$wanted_facing eq "north" ? "yMax" : "yMin"}]
    set zone [dict create \
      xMin [expr {[$box xMin] - round($side_margin * $dbu)}] xMax [expr {[$box xMax] + round($side_margin * $dbu)}] \
      yMin [expr {[$box yMin] - round(($pin_side eq "yMin" ? $pin_margin : $side_margin) * $dbu)}] \
      yMax [expr {[$box yMax] + round(($pin_side eq "yMax" ? $pin_margin : $side_margin) * $dbu)}]]
    set intruders 0
    foreach cell [$block getInsts] {
      if {[$cell isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < [dict get $zone xMax] && [$cell_box xMax] > [dict get $zone xMin]
          && [$cell_box yMin] < [dict get $zone yMax] && [$cell_box yMax] > [dict get $zone yMin]} {
        incr intruders
      }
    }
    if {$intruders} {
      fault "$intruders cells inside the keep-out of $name"
    }
  }
  if {$found != $count} {
    fault "$found instances of $master_name, the plan has $count"
  }
}
section "macros, orientation and keep-outs" $start

# SLICE ROW
set slice_target [dict get $target slices]
set start [llength $faults]
if {[llength $slice_target]} {
  lassign $slice_target slice_master slice_count channel_limit
  set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}]
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  if {[llength $slices] != $slice_count} {
    fault "[llength $slices] slices, the plan has $slice_count"
  }
  set row_y [[[lindex $slices 0] getBBox] yMin]
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 0 || $channel > $channel_limit} {
      fault [format "channel of %.2f um between %s and %s" $channel [plain [$west getName]] [plain [$east getName]]]
    }
    if {[[$east getBBox] yMin] != $row_y} {
      fault "[plain [$east getName]] is out of the slice row"
    }
  }
  section "slice row" $start
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through the SCD pins of the scan flops to
# scan_out[k]; a chain marked slice passes through a slice's own chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers that repair put on a chain are passed over both ways.
proc is_buffer {inst} {
  expr {[$inst findITerm SCD] eq "NULL" && ![$inst isBlock] && [llength [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1}
}

proc source_of {net} {
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return $driver
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend sinks {*}[sinks_of [[[$iterm getInst] getFirstOutput] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set chained {}
set start [llength $faults]
if {$stage eq "place"} {
  dict for {index kind} [dict get $target chains] {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      fault "chain $index has no scan_in or scan_out connection"
      continue
    }
    if {$kind eq "slice"} {
      set into [lmap iterm [sinks_of [$input getNet]] {expr {[[[$iterm getInst] getMaster] getName] eq "corr_slice" ? $iterm : [continue]}}]
      set from [source_of [$output getNet]]
      if {![llength $into] || $from eq "" || [[[$from getInst] getMaster] getName] ne "corr_slice"} {
        fault "chain $index does not pass through a slice"
      }
      continue
    }
    set length 0
    set net [$output getNet]
    set last ""
    while {1} {
      set source [source_of $net]
      if {$source eq ""} {
        break
      }
      set flop [$source getInst]
      set scan_data [$flop findITerm SCD]
      if {$scan_data eq "NULL"} {
        break
      }
      if {$last eq ""} {
        set last $flop
      }
      incr length
      dict set chained [$flop getName] $index
      set net [$scan_data getNet]
      if {$net eq "NULL" || $length > 1000000} {
        break
      }
    }
    while {$net ne "NULL" && [set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
      set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
      fault "chain $index does not reach scan_in\[$index\] from scan_out\[$index\]"
    }
    if {$last ne "" && [string match *meta* [plain [$last getName]]]} {
      fault "chain $index ends on the synchronizer first stage [plain [$last getName]]"
    }
    puts "INFO chain $index: $length flops"
  }
  # Spare flops stay off the chains, as scripts/spare_check.tcl checks.
  set unchained 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]] && ![string match spare_* [$inst getName]]} {
      incr unchained
    }
  }
  if {$unchained} {
    fault "$unchained scan flops on no chain"
  }
  section "scan chains" $start
}

# ROUTING LAYERS
# The level's limits name the highest signal and supply layers; the flow's
# settings and the supply pins must agree with them.
set start [llength $faults]
set limits [read [open [file join $project signoff $level.limits.toml]]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer
set config [read [open [file join $project flow $level config.mk]]]
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> max_layer] || $max_layer ne $top_layer} {
  fault "MAX_ROUTING_LAYER is not $top_layer"
}
set routing [read [open [file join $project flow $level fastroute.tcl]]]
if {![regexp "set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer" $routing]} {
  fault "the router's layers are not Metal2 to $top_layer"
}
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set kind [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$kind in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          fault "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        fault "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
section "routing layers" $start

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults in $level"
  exit 1
}
puts "check_floorplan: $level passes"
