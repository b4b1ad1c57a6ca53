# CPU SUBSYSTEM, ON CLK_FAB
# The interrupt goes to the same subsystem and takes the AXI4-Lite budget.
set fabric [at_mean_arrival clk_fab]
set axi_lite_inputs [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
  s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set axi_lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$fabric -max 6.8 $axi_lite_inputs
set_input_delay {*}$fabric -min 0.0 $axi_lite_inputs
set_output_delay {*}$fabric -max 6.8 $axi_lite_outputs
set_output_delay {*}$fabric -min 0.0 $axi_lite_outputs

set_input_delay {*}$fabric -max 7.6 [get_ports m_axis_tready]
set_input_delay {*}$fabric -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$fabric -max 7.6 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$fabric -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# RF FRONT END, ON CLK_SMP
# The samples and the antenna select count from the clk_smp pin itself.
set_input_delay -clock clk_smp -max 27.0 [get_ports {smp_i* smp_q*}]
set_input_delay -clock clk_smp -min 3.0 [get_ports {smp_i* smp_q*}]
set_output_delay -clock clk_smp -max 27.0 [get_ports ant_sel*]
set_output_delay -clock clk_smp -min 0.0 [get_ports ant_sel*]

# SCAN PORTS
# With shift off the scan ports carry nothing, but each is still timed against
# the clock of its chain: chains 0 to 7 run through the slices, chain 8
# through the top's core registers, chain 9 through the fabric registers and
# chain 10 through the sample registers. A quarter of the chain's period is
# left outside, and the rest to the route from the west edge.
foreach {clock chains} {clk_core {0 1 2 3 4 5 6 7 8} clk_fab {9} clk_smp {10}} {
  set chain_clock [at_mean_arrival $clock]
  if {$clock eq "clk_core"} {
    set period $core_period
  } else {
    set period [get_property [get_clocks $clock] period]
  }
  set outside [expr {0.25 * $period}]
  foreach chain $chains {
    set_input_delay {*}$chain_clock -max $outside [get_ports scan_in\[$chain\]]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$chain_clock -max $outside [get_ports scan_out\[$chain\]]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports scan_out\[$chain\]]
  }
}

# RESETS
# The three resets assert asynchronously in every domain and release through
# their own synchronizers, so they have no clock.
set resets [get_ports {rst_fab_n rst_core_n rst_smp_n}]
# The delays only give the pins their domains' clocks; the bound below
# replaces their timing.
set_input_delay 0.0 -clock clk_fab [get_ports rst_fab_n]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_smp [get_ports rst_smp_n]
# Bound each reset by the shortest period, from the pin to every flop it clears.
set_max_delay 8.5 -ignore_clock_latency -from $resets
# An asynchronous assertion has no hold requirement, and every endpoint of
# the pins' paths is one where a release too close to the clock does no harm
# (scripts/reset_paths.tcl, make reset-paths, proves it on the layout).
set_false_path -hold -from $resets
