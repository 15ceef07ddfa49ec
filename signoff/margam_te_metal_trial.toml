include = ["signoff/margam_te_1ghz.limits.toml", "signoff/margam_te_common.toml"]

# The layout after the metal-only stage's trial edit (make eco-trial-edits,
# then make eco ECO=build/eco/spare_trial.eco); the final netlist is read
# from the DEF and compared with the synthesized one.
[files]
def = "build/eco/spare_trial/final.def"
gds = "build/eco/spare_trial/final.gds"

[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "metal-only trial on release 1.5: two spare inverters of one cluster are put in series ahead of one load pin, and every cell, fill and tap of release 1.5 stays where it is"
