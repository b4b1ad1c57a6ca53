# Release 2.1: release 2.0's top with the metal-only ECO of its spare cells
# (eco/cedrela_corr_rev1_map.tsv), checked against the patched RTL.
include = ["signoff/cedrela_corr.limits.toml", "signoff/cedrela_corr_common.toml"]
name = "cedrela_corr-rev1"
design = "build/rev1/design.json"

[[mode]]
name = "f1"
sdc = ["constraints/cedrela_corr_rev1_f1.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/cedrela_corr_rev1_f2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cedrela_corr_rev1_shift.sdc"]

# The frozen check's own failing case (make rev1-frozen-test) gives another
# layout here.
[vars]
layout = "build/cedrela_corr/rev1/rev1"

[files]
synth = "build/rev1/cedrela_corr/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# The mode of the current epoch leaves the core by a two-flop synchronizer
# of spare flops on clk_fab.
[[crossing]]
scheme = "synchroniser"
from = ["u_epoch_control.mode"]
reason = "CORE_STATUS.mode into the two-flop synchronizer of IRQ_STATUS bit 5, built from spare flops by the ECO"

# FROZEN BASE LAYERS
# Cells, places, pins, outline and fill are 2.0's. Only the instances below
# have a pin on another net: the spare cells used, the flops whose data or
# scan input is cut, the six spare flops that join the clk_fab tree and the
# spare buffer and inverters that delay the first stage's clock.
[frozen]
start = "build/cedrela_corr/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "netlist", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_4_sdfrbpq_1_0", "spare_4_buf_2_0", "spare_4_inv_2_0", "spare_4_inv_2_1", "spare_5_sdfrbpq_1_0", "spare_7_sdfrbpq_1_0", "spare_20_sdfrbpq_1_0",
  "spare_21_sdfrbpq_1_0", "spare_22_sdfrbpq_1_0",
  "spare_20_nand2_1_0", "spare_20_nand2_1_1", "spare_20_inv_2_0", "spare_20_inv_2_1", "spare_20_xor2_1_0",
  "spare_20_a22oi_1_0", "spare_6_a22oi_1_0", "spare_6_inv_2_0", "spare_21_a21oi_1_0", "spare_21_inv_2_0",
  "spare_22_a22oi_1_0", "spare_22_nor2_1_0", "spare_22_a21oi_1_0", "spare_22_inv_2_0",
  "spare_7_nor2_1_0", "spare_7_nand2_1_0", "spare_7_inv_2_0", "spare_7_a21oi_1_0", "spare_7_inv_2_1",
  "u_axil_regs/irq$_DFF_PP0_", "u_axil_regs/response_data[4]$_DFFE_PP0P_", "u_axil_regs/response_data[5]$_DFFE_PP0P_",
  "u_result_fifo/taken[9]$_SDFFE_PP0P_"]
reason = "release 2.1 is a metal-only ECO on 2.0's base layers: IRQ_STATUS bit 5 and the ID revision are made of spare cells, which join the read data, the interrupt and scan chain 9 by cutting the data inputs of irq and response_data[4] and [5] and the scan input of taken[9]; TopMetal1 and TopMetal2 carry no changed wire"

# GOALS OF THE ECO
# Nothing is added, removed, resized or moved, and only the nets that the
# mapping list touches are routed again (make rev1-eco lists 90).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# FAULTS IN THE NEW LOGIC
# Sign-off's own mutants of the patched RTL fall outside the new logic but
# for the clear's decode, so each part of it is also broken on purpose in
# the RTL patch, and the bench must fail.
[[fault]]
patch = "tests/faults/rev1_no_qualifier.patch"
build = "make rev1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev1_stages_equal.patch"
build = "make rev1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev1_no_clear5.patch"
build = "make rev1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev1_no_enable5.patch"
build = "make rev1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev1_revision0.patch"
build = "make rev1-src"
fails = "bench"
