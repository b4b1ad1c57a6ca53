# CROSSINGS
# The mode lists its asynchronous clock pairs in crossings, as launch clock,
# capture clock and bound. Control crosses only into synchronizer first
# stages (registers named meta), and data only from registers that a toggle
# or a Gray pointer holds stable while the other side reads them. Each such
# path is bounded by the faster side's period, counted without clock latency,
# and has no hold check.
proc first_stages {clock} {
  set pins {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    if {[string match *meta* [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  return $pins
}

# Registers held stable across a crossing, by the clock that writes them:
# the sample FIFO's entries and the request words of the schedule and status
# handshakes. Their one-bit answers are constant and synthesize away.
set stable_sources {
  clk_smp {u_sample_fifo/store* u_status_handshake/request_data*}
  clk_fab {u_schedule_handshake/request_data*}
}

foreach {launch capture bound} $crossings {
  set first_stage_pins [first_stages $capture]
  if {[llength $first_stage_pins]} {
    # Control into synchronizers: bounded, no hold check across unrelated clocks.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $first_stage_pins
    # The first stage resolves whatever it samples, so it has no hold requirement.
    set_false_path -hold -from [get_clocks $launch] -to $first_stage_pins
  }
  if {[dict exists $stable_sources $launch]} {
    set sources [get_cells [dict get $stable_sources $launch]]
    if {[llength $sources]} {
      # Data held stable by the handshake or pointer: bounded so that it settles before the pointer arrives.
      set_max_delay $bound -ignore_clock_latency -from $sources -to [get_clocks $capture]
      # The reader samples only after the synchronized pointer moved, so no hold requirement.
      set_false_path -hold -from $sources -to [get_clocks $capture]
    }
  }
}
