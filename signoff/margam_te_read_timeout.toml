include = ["signoff/margam_te.limits.toml", "signoff/margam_te_common.toml"]
design = "eco/read_timeout/design.json"

# The patched RTL and bench are copies under the build folder ('make eco-sources').
[files]
synth = "build/eco/read_timeout/synth/margam_te.v"
def = "build/eco/read_timeout/layout/final.def"
gds = "build/eco/read_timeout/layout/final.gds"

# FROZEN
# The release 1.1 routed database is the start. New cells are placed around
# the old ones, which keep their places.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is a functional change on the released 1.1 layout"

# GOALS
# The patched synthesis adds 2,397 cells to release 1.1's 38,335 (40,732),
# so the layout may add at most 1.5 times that.
[[goal]]
figure = "cells_added"
max = 3595

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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
