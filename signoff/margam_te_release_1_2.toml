include = ["signoff/margam_te.limits.toml", "signoff/margam_te_common.toml"]
design = "eco/read_timeout/design.json"

# Release 1.2 laid out anew: the patched RTL through the whole release 1.1
# flow ('make release-1.2-final'), since the ECO on the release 1.1 layout
# missed its bars (runs eco-1 and eco-2).
[files]
synth = "build/eco/read_timeout/synth/margam_te.v"
def = "build/release_1_2/layout/final.def"
gds = "build/release_1_2/layout/final.gds"
# TEST
# The bench takes twelve runs: the nine of release 1.1 and three time-out runs
# stand in the design; the other time-out runs are this extra bench of the same
# top, which the coverage and mutant checks run.
[[extra_bench]]
top = "margam_te_tb"
files = ["build/eco/read_timeout/src/tb/margam_te_tb_pkg.sv", "build/eco/read_timeout/src/tb/margam_te_tb.sv"]
inc = ["build/eco/read_timeout/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=timeout_lone_beat1", "+test=timeout_lost_beat1", "+test=timeout_contract", "+test=timeout_late",
  "+test=timeout_backpressure", "+test=timeout_zero", "+test=timeout_zero_late_beat1", "+test=timeout_reuse",
  "+test=timeout_core_reset", "+test=timeout_ctl_reset", "+test=timeout_busy_port", "+test=timeout_pair_wrap"]
