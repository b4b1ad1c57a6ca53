# SETTINGS FROM THE MAKE INCLUDE
set top $::env(SYNTH_TOP)
set result_dir $::env(SYNTH_RESULT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, because the first library sets the units.
read_liberty $::env(SYNTH_STDCELL_LIB)
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef [concat $::env(SYNTH_STDCELL_LEF) $::env(SYNTH_MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use [concat $::env(SYNTH_DONT_USE)]

# SOURCES
# Hardened blocks below this level stay instances and are timed by their views.
set read_options [list -top $top]
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $block
}
read_rtl {*}$read_options {*}$::env(SYNTH_RTL_FILES)
if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# NAMES AND REGISTERS
# Registers keep their RTL names and polarity, so that sign-off's register
# pairing and the equivalence check see the same state as the RTL.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# KIT CELLS
# Before synthesis the only library cells are those the RTL instantiates: the
# clock mux, the test clock muxes and the clock gates. The constraints and the
# clock tree name them, so none may be merged or resized, not even a gate
# whose enable is tied.
set kit_cells [get_cells -hierarchical -quiet -filter {ref_name =~ sg13g2_*}]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}
puts "kit cells kept: [llength $kit_cells]"

# CLOCK GATES
# Enables shared by enough flops become gates of the named cell. Their test
# enable is left tied off here and joined to scan_en after the floorplan.
set clock_gate $::env(SYNTH_CLOCK_GATE)
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $result_dir/stages
if {$clock_gate ne ""} {
  write_hints $result_dir/hints
}

# RESULTS
report_results > $result_dir/synth_results.rpt
report_cell_usage > $result_dir/synth_cells.rpt
report_checks -path_count 20 > $result_dir/synth_timing.rpt
write_register_record $result_dir/registers.txt
write_netlist $result_dir/synth.v
