include = ["signoff/cedrela_corr.limits.toml", "signoff/cedrela_corr_common.toml"]
# The design description of the bench copy (make src), whose bench takes
# tests/bench.patch.
design = "build/design/cedrela_corr.json"

[[mode]]
name = "f1"
sdc = ["constraints/cedrela_corr_f1.sdc"]

[[mode]]
name = "f2"
sdc = ["constraints/cedrela_corr_f2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cedrela_corr_shift.sdc"]

[files]
synth = "build/cedrela_corr/synth/synth.v"
def = "build/cedrela_corr/final/final.def"
gds = "build/cedrela_corr/final/final.gds"

# The mode of the current epoch crosses to clk_fab for IRQ_STATUS bit 5.
[[crossing]]
scheme = "synchroniser"
from = ["u_epoch_control.mode"]
reason = "CORE_STATUS.mode into the two-flop synchronizer of IRQ_STATUS bit 5"

# FAULTS
# Sign-off's own mutants leave these parts of the function untouched or
# survive in them, so each is broken on purpose here and the bench must
# fail: the interrupt of a mode change, the ID revision, the bank that epoch
# 0 takes after a restart, also one that meets an epoch's last round, the
# deadline's cut after whole channels and the scaling of small prompt sums.

[[fault]]
patch = "tests/faults/irq_mode_no_qualifier.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_mode_stages_equal.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_mode_no_clear.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_mode_no_enable.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_revision0.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_bank_zero.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_last_round.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/deadline_mid_channel.patch"
build = "make src"
fails = "bench"

[[fault]]
patch = "tests/faults/cordic_unscaled.patch"
build = "make src"
fails = "bench"
