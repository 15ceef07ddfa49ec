include = ["signoff/margam_te_1ghz.limits.toml", "signoff/margam_te_common.toml"]

[files]
def = "build/layout/final.def"
gds = "build/layout/final.gds"
