# PORT BUDGETS OF OUR OWN
# In f1 and f2 the scan pins carry nothing, and a quarter of their chain's
# period is kept outside. In shift every port gets half of the scan period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["f1", "f2"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_arprot", "s_axil_awprot"]
reason = "the AXI4-Lite protection attributes belong to the CPU subsystem's port list; the register block treats every access alike and never reads them"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.fab_enable", "u_clock_mux.pll_enable", "u_epoch_control.select_fab",
  "u_command_handshake.answer_toggle", "u_command_handshake.request_toggle",
  "u_event_handshake.answer_toggle", "u_event_handshake.request_toggle",
  "u_schedule_handshake.answer_toggle", "u_schedule_handshake.request_toggle",
  "u_status_handshake.answer_toggle", "u_status_handshake.request_toggle",
  "u_fab_core_link.a_ack_delay[1]", "u_fab_core_link.a_wait", "u_fab_core_link.b_ack_delay[1]", "u_fab_core_link.b_wait",
  "u_fab_smp_link.a_ack_delay[1]", "u_fab_smp_link.a_wait", "u_fab_smp_link.b_ack_delay[1]", "u_fab_smp_link.b_wait",
  "u_smp_core_link.a_ack_delay[1]", "u_smp_core_link.a_wait", "u_smp_core_link.b_ack_delay[1]", "u_smp_core_link.b_wait",
  "u_sample_fifo.read_gray", "u_sample_fifo.write_gray",
  "u_result_fifo.read_gray", "u_result_fifo.write_gray", "u_result_fifo.frame_read_gray", "u_result_fifo.frame_write_gray"]
reason = "two-flop synchronizers: the clock mux's enables and select, the handshakes' toggles, the reset links' acknowledges and the FIFOs' Gray pointers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_pin_sync.meta"]
reason = "the core reset pin's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_smp_n"]
reason = "each reset pin asserts its domain's reset synchronizer and sets a latch in each reset link asynchronously; the latch is cleared in its own domain and read there only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_handshake.request_data", "u_command_handshake.answer_data", "u_event_handshake.request_data",
  "u_schedule_handshake.request_data", "u_status_handshake.request_data"]
reason = "handshake words stay still from the request toggle until the answer toggle returns; the receiver loads them on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.store", "u_result_fifo.frame_end"]
reason = "FIFO entries are read only once the synchronized Gray write pointer has passed them"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "corr_slice"
lef = "build/corr_slice/views/corr_slice.lef"
gds = "build/corr_slice/final/final.gds"
lib = { slow = "build/corr_slice/views/corr_slice_slow.lib", fast = "build/corr_slice/views/corr_slice_fast.lib", typical = "build/corr_slice/views/corr_slice_typ.lib" }
report = "build/signoff/corr_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, when the slices' chain inputs, tied low in the RTL, are joined to the scan pins"

# Over 10,000 cells the kit's extra rules are left out, as at a release;
# they run on one core for over an hour on this die.
[decks]
extra_rules = false

# GOALS OF BASE 2
# Release 1.3 less 10% of power on the same workload and period (77.51 mW,
# slices included) and a smaller die (8,469,102 um2).
[[goal]]
figure = "power_mw"
max = 69.76

# The placed-cell count is recorded without a bound, as in the slice. Its
# bound of 15% under release 1.3 (24,836 with the spares) was set before the
# floors were counted, and the slice's lay below its own floor (run r20).
[[goal]]
figure = "placed_cells"

[[goal]]
figure = "die_area_um2"
max = 8469000
