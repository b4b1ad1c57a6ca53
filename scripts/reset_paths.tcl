# RESET PIN ENDPOINTS
# The mission constraints give each reset pin its domain's clock and drop the
# hold check from it. That exception lies inside one clock, so it needs its
# proof: every timing endpoint that a reset pin reaches, flat across the
# slices, is one where a release too close to the clock does no harm. Those
# are the asynchronous clears of reset synchronizers (both stages clear at
# once, and the second samples the first's low), of the clock mux's own
# synchronizer stages, and of reset links; the data input of a
# synchronizer's first stage; and the test-mode input of a reset bypass mux,
# which test_mode at 0 leaves unselected.
source [file join [file dirname [info script]] flat_design.tcl]

set clear_cells {u_*_reset/* u_slice*/u_reset_sync/* u_clock_mux/*meta* u_clock_mux/*_at_* u_*_link/*}
set clear_pins {RESET_B SET_B}

proc harmless {pin} {
  set cell [get_property $pin instance]
  set cell_name [get_full_name $cell]
  set pin_name [get_property $pin lib_pin_name]
  if {$pin_name in $::clear_pins} {
    foreach pattern $::clear_cells {
      if {[string match $pattern $cell_name]} {
        return "clear"
      }
    }
  }
  if {$pin_name eq "D" && [string match */meta* $cell_name]} {
    return "first stage"
  }
  set select [get_pins -quiet $cell_name/S]
  if {$pin_name eq "A1" && [llength $select] && [driven_by_port $select test_mode]} {
    return "bypass"
  }
  return ""
}

# Whether a pin's net comes from a port through buffers alone.
proc driven_by_port {pin port} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] && [get_full_name [get_ports -of_objects $net]] eq $port} {
      return 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_property $drivers instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1 || ![string match sg13g2_buf* [get_property $cell ref_name]]} {
      return 0
    }
    set pin $inputs
  }
  return 0
}

set faults 0
set count 0
set kinds {}
foreach port [get_ports {rst_fab_n rst_core_n rst_smp_n}] {
  # The hold side is the exception itself, so the endpoints are found on the
  # bounded late side.
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "[get_full_name $port] reaches no endpoint in $mode"
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set cell [get_full_name [get_property $pin instance]]
    incr count
    set kind [harmless $pin]
    if {$kind eq ""} {
      puts "FAIL $mode: [get_full_name $port] reaches $name, where a late release may do harm"
      incr faults
    } else {
      dict incr kinds $kind
    }
  }
  puts "INFO $mode: [get_full_name $port] reaches [llength $paths] endpoints"
}
if {$faults} {
  puts "reset_paths: $faults endpoints in $mode where a late release may do harm"
  exit 1
}
puts "PASS $mode: all $count endpoints of the reset pins are harmless ([join [lmap {kind number} $kinds {format "%d %s" $number $kind}] {, }])"
puts "reset_paths: $mode holds at stage $stage"
