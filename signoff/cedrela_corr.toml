include = "signoff/cedrela_corr.limits.toml"
design = "design.json"

[files]
synth = "build/cedrela_corr/synth/synth.v"
def = "build/cedrela_corr/final/final.def"
gds = "build/cedrela_corr/final/final.gds"

[[mode]]
name = "f1"
sdc = ["constraints/cedrela_corr_f1.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/cedrela_corr_f2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cedrela_corr_shift.sdc"]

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Over 10,000 cells the kit's extra rules are left out, as at a release;
# they run on one core for over an hour on this die.
[decks]
extra_rules = false
