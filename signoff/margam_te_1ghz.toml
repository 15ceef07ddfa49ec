include = ["signoff/margam_te_1ghz.limits.toml", "signoff/margam_te_common.toml"]
