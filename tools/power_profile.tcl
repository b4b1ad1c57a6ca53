# LAYOUT
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT)/flow/common/layer_rc.tcl
estimate_parasitics -placement

# ACTIVITY
# The dump holds the ports of the design and of its first slice from the
# bench's workload; every inner net is simulated from them.
report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)

# POWER
report_power -digits 6

# REGISTERS
# Each flop's own power, for a share by unit.
if {[info exists ::env(POWER_REGISTERS)]} {
  set table [open $::env(POWER_REGISTERS) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach cell [all_registers -cells] {
    if {[get_property $cell is_macro] || ![string match sg13g2_* [get_property $cell ref_name]]} {
      continue
    }
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
  }
  close $table
}
puts "power_profile: done"
