# High and low phase of the core clock at the mux output and at slice 0's
# clock pin, with the clock merge's inverters, NAND and test mux in each size
# that the kit has, on the stage's own extracted loads. Only the timer's
# cells are replaced; the layout stays as it is.
source [file join [file dirname [info script]] flat_design.tcl]

if {[llength $corners] != 1} {
  fail "duty_sizes takes one corner a session, not $corners"
}
set corner [lindex $corners 0]
if {![info exists ::env(DUTY_SIZES_TSV)] || $::env(DUTY_SIZES_TSV) eq ""} {
  fail "DUTY_SIZES_TSV is not set"
}
set period 8.5
foreach name {u_clock_mux/u_pll_invert u_clock_mux/u_fab_invert u_clock_mux/u_merge u_clock_mux/u_test_mux} {
  if {[get_cells -quiet $name] eq ""} {
    fail "no instance $name in the $stage netlist"
  }
}
set points [list mux u_clock_mux/u_test_mux/X slice_pin u_slice0/clk_core]
foreach {point pin} $points {
  if {[get_pins -quiet $pin] eq ""} {
    fail "no pin $pin"
  }
}

# The high phase is the time from the rising to the falling edge of the
# point, whose clock rises at 0 and falls at half the period.
proc phases {} {
  set figures {}
  foreach {point pin} $::points {
    set rise [get_property [get_pins $pin] arrival_max_rise]
    set fall [get_property [get_pins $pin] arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      fail "no clock arrival at $pin"
    }
    set high [expr {$fall - $rise}]
    lappend figures $high [expr {$::period - $high}]
  }
  return $figures
}

set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set merges {sg13g2_nand2_1 sg13g2_nand2_2}
set muxes {sg13g2_mux2_1 sg13g2_mux2_2}
set layout [lmap name {u_clock_mux/u_pll_invert u_clock_mux/u_merge u_clock_mux/u_test_mux} {
  get_property [get_cells $name] ref_name
}]
set table [open $::env(DUTY_SIZES_TSV) w]
puts $table "inverter\tmerge\ttest_mux\tmux_high\tmux_low\tslice_pin_high\tslice_pin_low\tshortest"
set count 0
foreach inverter $inverters {
  foreach merge $merges {
    foreach mux $muxes {
      replace_cell u_clock_mux/u_pll_invert $inverter
      replace_cell u_clock_mux/u_fab_invert $inverter
      replace_cell u_clock_mux/u_merge $merge
      replace_cell u_clock_mux/u_test_mux $mux
      set figures [phases]
      set shortest [tcl::mathfunc::min {*}$figures]
      puts $table [join [concat $inverter $merge $mux [lmap value $figures {format %.4f $value}] [format %.4f $shortest]] \t]
      if {[list $inverter $merge $mux] eq $layout} {
        puts "INFO $stage $corner, the layout's sizes $layout: shortest phase [format %.4f $shortest] ns"
      }
      incr count
    }
  }
}
close $table
puts "duty_sizes: $count size combinations at the $corner corner in $::env(DUTY_SIZES_TSV)"
