include = ["signoff/cedrela_corr.limits.toml", "signoff/cedrela_corr_common.toml"]
design = "design.json"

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
