# CLOCK MUX CELLS AGAINST DUTY
# Rise and fall delay of each variant from clk to the test mux's output and
# to the first root buffer's output, with the layout's wire load on the mux
# output, at one corner.
proc fail {text} {
  puts "FAIL duty_study: $text"
  exit 1
}
foreach name {DUTY_FOLDER DUTY_LIB DUTY_CORNER DUTY_SLEW DUTY_WIRE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DUTY_LIB) $::env(DUTY_FOLDER)/variants.v $::env(DUTY_FOLDER)/variants.txt] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_liberty $::env(DUTY_LIB)
read_verilog $::env(DUTY_FOLDER)/variants.v
set handle [open $::env(DUTY_FOLDER)/variants.txt]
set variants [split [string trim [read $handle]] "\n"]
close $handle

proc arrival {path pin} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  fail "the path does not pass $pin"
}

set table [open $::env(DUTY_FOLDER)/$::env(DUTY_CORNER).tsv w]
puts $table "variant\tmerge\tmux\tload\tmux_fall_minus_rise\troot_fall_minus_rise"
foreach variant $variants {
  lassign $variant module merge mux load
  link_design $module
  set_input_transition $::env(DUTY_SLEW) [get_ports clk]
  set_load $::env(DUTY_WIRE) [get_nets out]
  set_case_analysis 1 [get_ports enable]
  set output [expr {[string match mux2* $mux] ? "test_mux/X" : "test_mux/Y"}]
  set edges {}
  foreach edge {rise fall} {
    set path [find_timing_paths -unconstrained -from [get_ports clk] -${edge}_from [get_ports clk] -to [get_ports tree] -path_delay max]
    if {$path eq ""} {
      fail "$module has no $edge path"
    }
    lappend edges [arrival $path $output] [get_property $path arrival]
  }
  lassign $edges mux_rise root_rise mux_fall root_fall
  puts $table [format "%s\t%s\t%s\t%s\t%+.4f\t%+.4f" $module $merge $mux $load \
    [expr {$mux_fall - $mux_rise}] [expr {$root_fall - $root_rise}]]
}
close $table
puts "duty_study: [llength $variants] variants timed at $::env(DUTY_CORNER)"
