include = ["signoff/margam_te.limits.toml", "signoff/margam_te_common.toml"]
design = "design.json"

[files]
synth = "build/synth/margam_te.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# TEST
# The bench takes twelve runs: the nine workload, latency, list, check, tag,
# register and reset runs and three time-out runs stand in the design; the
# other time-out runs are this extra bench of the same top, which the coverage
# and mutant checks run.
[[extra_bench]]
top = "margam_te_tb"
files = ["tb/margam_te_tb_pkg.sv", "tb/margam_te_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=timeout_lone_beat1", "+test=timeout_lost_beat1", "+test=timeout_contract", "+test=timeout_late",
  "+test=timeout_backpressure", "+test=timeout_zero", "+test=timeout_zero_late_beat1", "+test=timeout_reuse",
  "+test=timeout_core_reset", "+test=timeout_ctl_reset", "+test=timeout_busy_port", "+test=timeout_pair_wrap"]
