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

# RESET PINS
# Each pin clears its domain's reset synchronizer and sets the other side's
# latch in each of its reset links. The core pin also clears the clock mux's requests.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_core_reset.meta", "u_core_reset.held", "u_fab_core_link.a_latch", "u_smp_core_link.a_latch"]
reason = "the core reset pin asserts the core domain's reset synchronizer, whose two stages it clears together and which releases through them, and sets, in each of its reset links, the latch that holds it for the other domain; that latch is cleared in its own domain and read there only through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clock_mux.fab_request_meta_pll", "u_clock_mux.fab_request_at_pll", "u_clock_mux.fab_request_meta_fab",
  "u_clock_mux.fab_request_at_fab"]
reason = "the core reset pin clears the clock mux's request synchronizers on clk_pll and clk_fab, which asks for clk_pll; each request falls at most once a reset, and only the enable flops of its own clock read it: on clk_pll the enable stays low while clk_fab is still on, and on clk_fab an enable that samples the falling request settles in the high phase, before the clock gate's latch opens, so clk_fab stops a cycle earlier or later as behind a synchronizer, and the handover to clk_pll follows the break-before-make sequence of a switch; at the release the requests' input select_fab is still low, because the core stays in reset through its own synchronizer, so the release changes no flop"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_fab_reset.meta", "u_fab_reset.held", "u_fab_core_link.b_latch", "u_fab_smp_link.b_latch"]
reason = "the fabric reset pin asserts the fabric domain's reset synchronizer, whose two stages it clears together and which releases through them, and sets, in each of its reset links, the latch that holds it for the other domain; that latch is cleared in its own domain and read there only through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
to = ["u_smp_reset.meta", "u_smp_reset.held", "u_fab_smp_link.a_latch", "u_smp_core_link.b_latch"]
reason = "the sample reset pin asserts the sample domain's reset synchronizer, whose two stages it clears together and which releases through them, and sets, in each of its reset links, the latch that holds it for the other domain; that latch is cleared in its own domain and read there only through a two-flop synchronizer"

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
