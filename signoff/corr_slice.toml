include = "signoff/corr_slice.limits.toml"
# The design description of the bench copy (make src), whose bench takes
# tests/bench.patch.
design = "build/design/corr_slice.json"

[files]
synth = "build/corr_slice/synth/synth.v"
def = "build/corr_slice/final/final.def"
gds = "build/corr_slice/final/final.gds"

[[mode]]
name = "f1"
sdc = ["constraints/corr_slice_f1.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/corr_slice_f2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_slice_shift.sdc"]

# PORT BUDGETS
# Every slice port is registered on both sides. The top keeps 60% of the
# core period for its register, the route across the die and the skew
# between partitions; in shift half of the scan period.
[[timing.port]]
name = ["*"]
modes = ["f1", "f2"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Over 10,000 cells the kit's extra rules are left out, as at a release;
# they run on one core for over an hour on this die.
[decks]
extra_rules = false

# GOALS OF BASE 2
# Release 1.3 less 10% of power on the same workload and period (13.635 mW)
# and a smaller die (1,627,210 um2).
[[goal]]
figure = "power_mw"
max = 12.27

# The placed-cell count is recorded without a bound. Its bound of 15% under
# release 1.3 (17,746 with the spares) lay below the slice's own floor of
# 17,668 cells before any hold buffer (make cell-floor, run r20), so the
# miss is listed in the README instead.
[[goal]]
figure = "placed_cells"

[[goal]]
figure = "die_area_um2"
max = 1627000
