# CLOCK MUX CELLS AGAINST DUTY
# Rise and fall delay of each variant (scripts/duty_study.py) from clk to the
# test mux's output and to the variant's end point, with each family's net
# loads, at one corner.
proc fail {text} {
  puts "FAIL duty_study: $text"
  exit 1
}
foreach name {DUTY_FOLDER DUTY_LIB DUTY_CORNER DUTY_SLEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DUTY_LIB) $::env(DUTY_FOLDER)/variants.v $::env(DUTY_FOLDER)/variants.txt \
  $::env(DUTY_FOLDER)/loads.txt] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_liberty $::env(DUTY_LIB)
read_verilog $::env(DUTY_FOLDER)/variants.v
proc lines_of {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}
set variants [lines_of $::env(DUTY_FOLDER)/variants.txt]
set loads [dict create]
foreach line [lines_of $::env(DUTY_FOLDER)/loads.txt] {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    fail "unparsed load line: $line"
  }
  dict lappend loads [lindex $line 0] [lrange $line 1 2]
}

proc arrival {path pin} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  fail "the path does not pass $pin"
}

set table [open $::env(DUTY_FOLDER)/$::env(DUTY_CORNER).tsv w]
puts $table "variant\tfamily\tchoice\tmux_fall_minus_rise\tend_fall_minus_rise"
foreach variant $variants {
  if {[llength $variant] < 4} {
    fail "unparsed variant line: $variant"
  }
  lassign $variant module family output
  set choice [lrange $variant 3 end]
  if {![dict exists $loads $family]} {
    fail "$module: no loads for the family $family"
  }
  link_design $module
  set_input_transition $::env(DUTY_SLEW) [get_ports clk]
  foreach load [dict get $loads $family] {
    lassign $load net capacitance
    if {![llength [get_nets -quiet $net]]} {
      fail "$module has no net $net"
    }
    set_load $capacitance [get_nets $net]
  }
  set_case_analysis 1 [get_ports enable]
  set edges {}
  foreach edge {rise fall} {
    set path [find_timing_paths -unconstrained -from [get_ports clk] -${edge}_from [get_ports clk] -to [get_ports tree] -path_delay max]
    if {$path eq ""} {
      fail "$module has no $edge path"
    }
    lappend edges [arrival $path $output] [get_property $path arrival]
  }
  lassign $edges mux_rise end_rise mux_fall end_fall
  puts $table [format "%s\t%s\t%s\t%+.4f\t%+.4f" $module $family $choice \
    [expr {$mux_fall - $mux_rise}] [expr {$end_fall - $end_rise}]]
}
close $table
puts "duty_study: [llength $variants] variants timed at $::env(DUTY_CORNER)"
