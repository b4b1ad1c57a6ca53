include = ["signoff/cedrela_corr.limits.toml", "signoff/cedrela_corr_common.toml"]
design = "design.json"

[files]
synth = "build/cedrela_corr/synth/synth.v"
def = "build/cedrela_corr/final/final.def"
gds = "build/cedrela_corr/final/final.gds"
