# CLOCK BUDGET AFTER THE TREE
# The trees behind the fabric test mux and behind the core clock's north and
# south nets come out as short as the builder can make them; each is padded
# at its root to its place in the clock budget before the repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets end in _net, because a net may not share its name with a cell.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# PADDING
# Buffers go in one at a time at the root of a tree, behind its driver,
# until the mean arrival at its flops reaches the target.
proc pad_tree {driver pins target name {output X}} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] x y
  set mean [mean_arrival $pins]
  set pads {}
  puts [format "%s: mean arrival %.3f ns before padding, target %.3f ns" $name $mean $target]
  for {set index 0} {$index < 16 && $mean < $target - 0.05} {incr index} {
    set root_net [[$driver findITerm $output] getNet]
    set pad_net [new_net ${name}_pad_$index]
    set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $pad_net
    }
    set pad [add_buffer sg13g2_buf_8 ${name}_pad_$index $x $y $root_net $pad_net]
    detailed_placement
    estimate_parasitics -placement
    set padded [mean_arrival $pins]
    if {$padded > $target + 0.1} {
      # One step too far: the last buffer goes again.
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      break
    }
    lappend pads [$pad getName]
    set mean $padded
  }
  foreach pad $pads {
    set_dont_touch [get_cells $pad]
  }
  estimate_parasitics -placement
  puts [format "%s: mean arrival %.3f ns" $name [mean_arrival $pins]]
  return [mean_arrival $pins]
}

# Flops behind a structure net, found by walking the tree down from it.
proc flops_behind {net_name} {
  set pins {}
  set nets [list [get_nets $net_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          set cell [get_cells -of_objects $pin]
          if {![string match RM_IHPSG13_* [get_property $cell ref_name]] && [get_property $cell ref_name] ne "corr_slice"} {
            lappend pins $pin
          }
        } else {
          foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Clock gates behind a structure net, through the tree that the builder
# made on it.
proc gates_behind {net_name} {
  set gates {}
  set nets [list [get_nets $net_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
          lappend gates [[ord::get_db_block] findInst [get_full_name $cell]]
        } elseif {![get_property $pin is_register_clock]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $gates
}

estimate_parasitics -placement
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "corr_slice" ? [$inst getName] : [continue]}}]] {
  set pin [get_pins $name/clk_core]
  puts [format "slice clock pin %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# The fabric flops arrive at 2.6 ns from the clk_fab pin, so that the core
# side of every crossing, which comes through the mux, lands near them in f2.
# The north core flops, which hold the crossings, aim at 3.05 ns, within the
# 2.6 to 3.4 ns of the budget, just ahead of the slices' 3.0 to 3.35 ns behind
# their branch, and within 0.8 ns of the earliest fabric flops, which clock
# gates leave up to 0.5 ns ahead of the mean. The south core flops aim at the
# same mean.
set fabric_pins [flops_behind [get_full_name [get_nets -of_objects [get_pins u_fab_test_mux/u_cell/X]]]]
pad_tree [$block findInst u_fab_test_mux/u_cell] $fabric_pins 2.6 fabric_clock
set north_mean [pad_tree [$block findInst core_clock_north] [flops_behind core_clock_north_net] 3.05 core_clock_north]
pad_tree [$block findInst core_clock_south] [flops_behind core_clock_south_net] $north_mean core_clock_south

# The clock gates' nets aim at the same mean as the flops beside them, and
# then each gate's own tree does. A gate of a few flops has a short tree, and
# its flops would otherwise stand up to 0.5 ns ahead of the rest.
foreach side {north south} {
  set gate_net [$block findNet core_clock_${side}_gates_net]
  if {$gate_net eq "NULL"} {
    continue
  }
  set gates [gates_behind [$gate_net getName]]
  puts "core_clock_${side}_gates: [llength $gates] clock gates"
  pad_tree [$block findInst core_clock_${side}_gates] [flops_behind [$gate_net getName]] $north_mean core_clock_${side}_gates
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set pins [flops_behind [[[$gate findITerm GCLK] getNet] getName]]
    if {[llength $pins]} {
      pad_tree $gate $pins $north_mean [regsub -all {[^A-Za-z0-9_]} [$gate getName] _] GCLK
    }
  }
}

source [file join $::env(PROJECT) flow common post_cts.tcl]
