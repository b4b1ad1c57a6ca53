# Under the GUI an exit status is lost, so a failure ends in a Tcl error.
proc fail {text} {
  puts "FAIL $text"
  puts "layout_pictures: no picture"
  error "layout_pictures failed"
}

# INPUTS
foreach name {PICTURE_KIND PICTURE_DEF PICTURE_LEFS PICTURE_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set kind $::env(PICTURE_KIND)
if {$kind ni {placement clock congestion mux_region}} {
  fail "PICTURE_KIND is $kind, not placement, clock, congestion or mux_region"
}
foreach file [concat $::env(PICTURE_LEFS) $::env(PICTURE_DEF)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {$kind eq "congestion"} {
  if {![info exists ::env(PICTURE_ROUTE_TCL)] || ![file readable $::env(PICTURE_ROUTE_TCL)]} {
    fail "the congestion map needs PICTURE_ROUTE_TCL, the level's routing layer settings"
  }
}
if {![gui::enabled]} {
  fail "the pictures need the GUI: run openroad -gui with QT_QPA_PLATFORM=offscreen"
}
file mkdir $::env(PICTURE_DIR)
set longest_side [expr {[info exists ::env(PICTURE_SIZE)] ? $::env(PICTURE_SIZE) : 1000}]
set size_limit_kb 300

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set view [list 0 0 $die_width $die_height]
set picture_name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "${level}_$kind"}]
set picture [file join $::env(PICTURE_DIR) $picture_name.png]

# UNITS
# Eight highlight groups, so small units share one. A group is its legend
# text and the RTL instance names, which synthesis keeps as prefixes of the
# flops and of the cells named after them.
set unit_groups {
  corr_slice {
    {u_channel_state} {u_channel_state}
    {u_partial_sums} {u_partial_sums}
    {u_code_fetch} {u_code_fetch}
    {u_nco_update} {u_nco_update}
    {u_dump_engine} {u_dump_engine}
    {u_acc_port} {u_acc_port}
    {u_tap_line, u_correlator} {u_tap_line u_correlator}
    {u_reset_sync} {u_reset_sync}
  }
  cedrela_corr {
    {u_result_packer} {u_result_packer}
    {u_sample_fifo} {u_sample_fifo}
    {u_result_fifo} {u_result_fifo}
    {u_axil_regs, u_*_handshake} {u_axil_regs u_command_handshake u_event_handshake u_schedule_handshake
      u_status_handshake}
    {u_slot_sequencer, u_sample_capture} {u_slot_sequencer u_sample_capture}
    {u_phase_estimator} {u_phase_estimator}
    {u_core_regs, u_epoch_control} {u_core_regs u_epoch_control}
    {clocks and resets} {u_clock_mux u_fab_test_mux u_smp_test_mux u_fab_reset u_core_reset u_smp_reset
      u_fab_core_link u_smp_core_link u_fab_smp_link u_core_pin_sync}
  }
}
# The GUI's highlight colours, group 0 to 7, for the legend.
set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# PICTURE PROCEDURES
proc clean_name {name} {
  string map {\\ {}} $name
}

proc unit_of {inst} {
  if {[regexp {^([^\\/]+)\\?/} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

# Legend lines go in a strip east of the view, or south of it for a view on
# the die's south edge, a coloured swatch and then the text. A line without a
# colour has no swatch. Cell labels go on the middle of their cells. Labels
# keep their size in pixels, so they are placed anew for each scale.
set legend {}
set legend_side east
proc legend_line {color text} {
  lappend ::legend [list $color $text]
}
set cell_labels {}

proc draw_labels {scale} {
  global view legend legend_side cell_labels dbu
  lassign $view view_x0 view_y0 view_x1 view_y1
  gui::clear_labels
  if {$legend_side eq "south"} {
    set x [expr {$view_x0 + 12 * $scale}]
    set y [expr {$view_y0 - 16 * $scale}]
  } else {
    set x [expr {$view_x1 + 12 * $scale}]
    set y [expr {$view_y1 - 16 * $scale}]
  }
  foreach line $legend {
    lassign $line color text
    if {$color ne ""} {
      add_label -position [list $x $y] -anchor "left center" -color $color "\u25a0"
    }
    add_label -position [list [expr {$x + 18 * $scale}] $y] -anchor "left center" -color black $text
    set y [expr {$y - 22 * $scale}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      add_label -position [list $x $y] -color black [regsub {/u_macro$} [clean_name [$inst getName]] {}]
    }
  }
  foreach {name text} $cell_labels {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color black $text
  }
}

# The view's longer side is drawn at PICTURE_SIZE pixels, with a strip for
# the legend as wide as its longest line. A dense layout does not compress
# well, so the picture is written again at each coarser scale in turn until it
# keeps under the size limit.
proc scales_from {scale} {
  lassign $::view view_x0 view_y0 view_x1 view_y1
  set scales {}
  while {max($view_x1 - $view_x0, $view_y1 - $view_y0) / $scale >= 300} {
    lappend scales $scale
    set scale [expr {$scale * 1.25}]
  }
  return $scales
}

proc write_picture {path scales {strip 0}} {
  global view size_limit_kb legend legend_side
  lassign $view view_x0 view_y0 view_x1 view_y1
  foreach line $legend {
    set strip [expr {max($strip, 40 + 9 * [string length [lindex $line 1]])}]
  }
  set lines_height [expr {16 + 22 * [llength $legend]}]
  foreach scale $scales {
    draw_labels $scale
    file delete $path
    if {$legend_side eq "south"} {
      set area [list $view_x0 [expr {$view_y0 - $lines_height * $scale}] \
        [expr {max($view_x1, $view_x0 + $strip * $scale)}] $view_y1]
    } else {
      set area [list $view_x0 $view_y0 [expr {$view_x1 + $strip * $scale}] $view_y1]
    }
    save_image -area $area -resolution $scale $path
    if {![file exists $path]} {
      fail "no picture written to $path"
    }
    set kb [expr {[file size $path] / 1024}]
    if {$kb < $size_limit_kb} {
      puts [format "INFO %s, %.2f um a pixel, %d kB" $path $scale $kb]
      return
    }
  }
  fail "$path stays over $size_limit_kb kB at every scale up to [lindex $scales end] um a pixel"
}
set first_scale [expr {max($die_width, $die_height) / double($longest_side)}]

# DISPLAY
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Background" color white
gui::clear_highlights -1
gui::clear_selections

# PLACEMENT
# Every placed standard cell is drawn. A cell that the flow named (buffers,
# repair and tie cells) takes the unit that most of its neighbours on signal
# nets have, pass by pass. The GUI has only the eight highlight groups, so a
# cell still left without a unit is drawn in the plain instance outline.
if {$kind eq "placement"} {
  if {![dict exists $unit_groups $level]} {
    fail "no unit groups for $level"
  }
  set group_of {}
  set group 0
  foreach {text units} [dict get $unit_groups $level] {
    foreach unit $units {
      dict set group_of $unit $group
    }
    incr group
  }

  # Cells by unit
  set wrappers {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend wrappers [unit_of $inst]
    }
  }
  set named {}
  set ungrouped {}
  set unnamed {}
  set physical 0
  set unplaced 0
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    if {[regexp {fill|decap|tap|antenna} [[$inst getMaster] getName]]} {
      incr physical
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    incr placed
    set name [$inst getName]
    set unit [unit_of $inst]
    if {[dict exists $group_of $unit]} {
      set unit_of_cell($name) $unit
      dict incr named $unit
    } elseif {$unit eq "" || $unit in $wrappers} {
      lappend unnamed $name
    } else {
      dict incr ungrouped $unit
    }
  }
  dict for {unit count} $ungrouped {
    fail "unit $unit has $count cells and no group"
  }
  if {$unplaced} {
    fail "standard cells not placed in $::env(PICTURE_DEF): $unplaced"
  }
  foreach unit [dict keys $group_of] {
    if {![dict exists $named $unit]} {
      fail "unit $unit has no cell in $level"
    }
  }

  # Neighbours of the unnamed cells
  # Clock nets are known by a CLK pin, because nets are not marked as clocks
  # before clock tree synthesis. Nets over the fanout limit (resets, enables
  # and selects) would pull a buffer towards whichever unit has most loads.
  set fanout_limit 32
  foreach name $unnamed {
    set neighbours($name) {}
  }
  set nets_used 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $fanout_limit} {
      continue
    }
    set names {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set names {}
        break
      }
      lappend names [[$iterm getInst] getName]
    }
    if {![llength $names]} {
      continue
    }
    incr nets_used
    foreach name $names {
      if {[info exists neighbours($name)]} {
        foreach other $names {
          if {$other ne $name} {
            lappend neighbours($name) $other
          }
        }
      }
    }
  }

  # Units by connectivity
  # A pass sees only the units known before it, so the result does not
  # depend on the order of the cells. A tie goes to the first unit by name.
  set passes 10
  set connected 0
  set left $unnamed
  for {set pass 1} {$pass <= $passes && [llength $left]} {incr pass} {
    set found {}
    set still_left {}
    foreach name $left {
      set votes {}
      foreach other $neighbours($name) {
        if {[info exists unit_of_cell($other)]} {
          dict incr votes $unit_of_cell($other)
        }
      }
      if {[dict size $votes]} {
        lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
      } else {
        lappend still_left $name
      }
    }
    if {![llength $found]} {
      break
    }
    foreach {name unit} $found {
      set unit_of_cell($name) $unit
    }
    incr connected [expr {[llength $found] / 2}]
    set left $still_left
    puts "INFO pass $pass: [expr {[llength $found] / 2}] cells take their neighbours' unit, [llength $left] left"
  }
  puts "INFO [llength $unnamed] cells without a unit name, $connected placed in a unit by connectivity over\
    $nets_used signal nets of 2 to $fanout_limit pins, [llength $left] left in outline"
  set left_masters {}
  foreach name $left {
    dict incr left_masters [[[$block findInst $name] getMaster] getName]
  }
  if {[llength $left]} {
    puts "INFO left in outline: [join [lmap {master count} $left_masters {list $master $count}] {, }]"
  }

  # Drawing
  gui::set_display_controls "Instances/StdCells/*" visible true
  set counts {}
  foreach name [array names unit_of_cell] {
    set group [dict get $group_of $unit_of_cell($name)]
    gui::highlight_inst $name $group
    dict incr counts $group
  }
  set group 0
  set drawn 0
  foreach {text units} [dict get $unit_groups $level] {
    set count [dict get $counts $group]
    incr drawn $count
    legend_line [lindex $group_colors $group] "$text ($count)"
    puts "INFO group $group, [join $units {, }]: $count cells"
    incr group
  }
  if {$drawn + [llength $left] != $placed} {
    fail "$placed placed standard cells, but [expr {$drawn + [llength $left]}] drawn in a unit or in outline"
  }
  legend_line "" "unit found by connectivity ($connected)"
  legend_line #a8a8ac "no unit, grey outline ([llength $left])"
  legend_line "" "physical-only cells, not drawn ($physical)"
  write_picture $picture [scales_from $first_scale]
}

# CLOCK TREE
# Clock nets are highlighted on their routing, tree buffers and clock gates
# in colours of their own, and the sequential cells are left as grey
# outlines.
if {$kind eq "clock"} {
  set nets 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
    gui::highlight_net [$net getName] 4
  }
  if {$nets == 0} {
    fail "no clock net in $::env(PICTURE_DEF)"
  }
  if {$routed == 0} {
    fail "no clock net is routed in $::env(PICTURE_DEF), the picture needs a routed stage"
  }

  set buffers 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      gui::highlight_inst [$inst getName] 5
      incr gates
      continue
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        gui::highlight_inst [$inst getName] 7
        incr buffers
        break
      }
    }
  }
  puts "INFO $nets clock nets, $routed routed, $buffers tree buffers and inverters, $gates clock gates"

  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  legend_line [lindex $group_colors 4] "clock nets ($nets)"
  legend_line [lindex $group_colors 7] "tree buffers and inverters ($buffers)"
  legend_line [lindex $group_colors 5] "clock gates ($gates)"
  legend_line #c0c0c0 "sinks and macros, outlined"
  write_picture $picture [scales_from $first_scale]
}

# CONGESTION
# The global router takes a routed net as done and its wires as obstacles,
# so the signal wires are removed first and the stage's netlist is routed
# again with the level's layer settings.
if {$kind eq "congestion"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "INFO wires of $cleared nets cleared before the global route"

  # This router raises the capacity of a layer where a region adjustment
  # applies (Metal3 of the top came out at 441% of its tracks), so region
  # adjustments are left out and counted, and only the layer range and the
  # layer adjustments are kept.
  set regions_left_out 0
  proc set_global_routing_region_adjustment {args} {
    incr ::regions_left_out
  }
  source $::env(PICTURE_ROUTE_TCL)
  if {$regions_left_out} {
    puts "INFO $regions_left_out region adjustments of $::env(PICTURE_ROUTE_TCL) left out"
  }
  global_route -allow_congestion -congestion_iterations 30

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set table [file join $::env(PICTURE_DIR) ${level}_congestion.csv]
  gui::dump_heatmap Routing $table

  # Usage of each GCell outside the macros, from the map's own table.
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set usage {}
  set stream [open $table]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {![string is double -strict $value] || ![string is double -strict $y1]} {
      close $stream
      fail "unreadable line in the congestion table: $line"
    }
    set inside 0
    foreach box $macros {
      lassign $box mx0 my0 mx1 my1
      if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend usage $value
    }
  }
  close $stream
  file delete $table
  if {![llength $usage]} {
    fail "the congestion map is empty"
  }
  set usage [lsort -real $usage]
  set over 0
  foreach value $usage {
    if {$value > 90.0} {
      incr over
    }
  }
  puts [format "INFO congestion outside the macros, %d GCells: median %.0f%%, highest %.0f%%, %d over 90%%" \
    [llength $usage] [lindex $usage [expr {[llength $usage] / 2}]] [lindex $usage end] $over]

  # A GCell drawn on a whole number of pixels keeps the picture far smaller.
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    fail "the global route left no GCell grid"
  }
  set gcell [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
  set scales {}
  for {set pixels [expr {max(1, int(ceil($gcell / $first_scale)))}]} {$pixels >= 1} {incr pixels -1} {
    lappend scales [expr {$gcell / $pixels}]
  }
  write_picture $picture $scales 120
}

# CLOCK MUX REGION
# A window around the clock mux's own cells (u_clock_mux/u_*) and the two
# test muxes in the same row, with every cell, the clock routing and the
# wires of these cells. The loads of their outputs are the clock roots. The
# mux's synchronizer flops are placed elsewhere, so they are counted but not
# framed.
proc in_view {inst} {
  lassign $::view view_x0 view_y0 view_x1 view_y1
  set box [$inst getBBox]
  set dbu $::dbu
  expr {[$box xMax] / $dbu > $view_x0 && [$box xMin] / $dbu < $view_x1
    && [$box yMax] / $dbu > $view_y0 && [$box yMin] / $dbu < $view_y1}
}

if {$kind eq "mux_region"} {
  set margin 80
  set mux_cells {}
  set mux_gates 0
  set framed {}
  foreach inst [$block getInsts] {
    set name [clean_name [$inst getName]]
    if {[string match u_clock_mux/* $name]} {
      lappend mux_cells $inst
    }
    if {[string match u_clock_mux/u_* $name]} {
      incr mux_gates
    }
    if {[string match u_clock_mux/u_* $name] || [string match u_fab_test_mux/* $name]
        || [string match u_smp_test_mux/* $name]} {
      lappend framed [list [[$inst getBBox] xMin] $inst]
    }
  }
  set framed [lmap pair [lsort -integer -index 0 $framed] {lindex $pair 1}]
  if {!$mux_gates} {
    fail "no u_clock_mux/u_* cell in $::env(PICTURE_DEF)"
  }

  # The view reaches down to the die's south edge, where the mux row sits,
  # so the legend can go below the die, where nothing is drawn.
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $framed {
    if {![$inst isPlaced]} {
      fail "[clean_name [$inst getName]] is not placed"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
  if {$y0 > $margin} {
    fail [format "the mux row lies %.1f um from the south edge, more than the %d um margin" $y0 $margin]
  }
  set view [list [expr {max(0, $x0 - $margin)}] 0 [expr {min($die_width, $x1 + $margin)}] \
    [expr {min($die_height, $y1 + $margin)}]]
  set legend_side south
  puts [format "INFO view %.1f %.1f %.1f %.1f um around %d cells" {*}$view [llength $framed]]

  # Nets and output loads of the framed cells
  set nets {}
  set loads {}
  foreach inst $framed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getName] ni $nets} {
        lappend nets [$net getName]
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && $cell ni $framed && $cell ni $loads} {
          lappend loads $cell
        }
      }
    }
  }

  foreach inst $mux_cells {
    gui::highlight_inst [$inst getName] 4
  }
  foreach inst $framed {
    if {$inst ni $mux_cells} {
      gui::highlight_inst [$inst getName] 3
    }
  }
  foreach inst $loads {
    gui::highlight_inst [$inst getName] 7
  }
  foreach net $nets {
    gui::highlight_net $net 2
  }

  set outside 0
  foreach inst $mux_cells {
    if {![in_view $inst]} {
      incr outside
    }
  }
  set last [llength $framed]
  legend_line [lindex $group_colors 4] "u_clock_mux ([llength $mux_cells] cells, $outside of them outside this view)"
  legend_line [lindex $group_colors 3] "u_fab_test_mux, u_smp_test_mux"
  legend_line [lindex $group_colors 7] "loads of cells 1 to $last ([llength $loads])"
  legend_line [lindex $group_colors 2] "nets of cells 1 to $last ([llength $nets])"
  legend_line "" "other clock nets in their layer colours"
  set number 0
  foreach inst [concat $framed $loads] {
    if {![in_view $inst]} {
      continue
    }
    incr number
    set name [clean_name [$inst getName]]
    set master [[$inst getMaster] getName]
    lappend cell_labels [$inst getName] $number
    legend_line "" "$number $name ($master)"
    set box [$inst getBBox]
    puts [format "INFO %d %s %s at %.2f %.2f um" $number $name $master \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }

  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  lassign $view view_x0 view_y0 view_x1 view_y1
  write_picture $picture [scales_from [expr {max($view_x1 - $view_x0, $view_y1 - $view_y0) / double($longest_side)}]]
}

puts "layout_pictures: $kind picture of $level written to $picture"
