include = ["signoff/margam_te.limits.toml", "signoff/margam_te_common.toml"]
design = "design.json"

[files]
synth = "build/synth/margam_te.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
