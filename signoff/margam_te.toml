include = ["signoff/margam_te.limits.toml", "signoff/margam_te_common.toml"]
