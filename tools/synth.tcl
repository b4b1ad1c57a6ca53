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

# NAMES AND REGISTERS
# Registers keep their RTL names and polarity, so that sign-off's register
# pairing and the equivalence check see the same state as the RTL.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# KIT CELLS IN THE CLOCK PATH
# The clock mux and the clock gates are built from kit cells that the
# constraints and the clock tree name, so none of them may be merged or
# resized, including a gate whose enable is tied.
set kit_clock_cells [get_cells -hierarchical -quiet -filter {ref_name =~ sg13g2_lgcp_* || ref_name =~ sg13g2_slgcp_*}]
set kit_clock_cells [concat $kit_clock_cells [get_cells -quiet {u_clock_mux/u_merge u_clock_mux/u_test_mux}]]
if {[llength $kit_clock_cells]} {
  set_dont_touch $kit_clock_cells
}
puts "kit clock cells kept: [llength $kit_clock_cells]"

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $result_dir/stages

# RESULTS
report_results > $result_dir/synth_results.rpt
report_cell_usage > $result_dir/synth_cells.rpt
report_checks -path_count 20 > $result_dir/synth_timing.rpt
write_register_record $result_dir/registers.txt
write_netlist $result_dir/synth.v
