# margam-te 1 GHz grade: the specification's limits for the long-life grade on
# ASAP7 with a 1 GHz core clock and a 500 MHz control clock.
# The project's signoff/margam_te_1ghz.toml includes this file and adds what follows
# the implementation: design, files, modes, macros, the derived views' paths.

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5                  # static drop on each rail
clock_slew_ps = 45                 # clock nets, 45 ps

# Corners: views derived from the kit at build time. SS_aged scales the SS
# delay and transition tables by 1.05 and carries setup; hold is closed on the
# fresh SS and FF views. The project's file gives each corner its lib.
[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.070                # data nets, 70 ps

# Clocks, by mode. ctl_clk is divided from clk's root outside the block.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets, against the mean clock arrival at the registers.
[[timing.port]]
name = ["mem_*"]                   # west: the memory-fabric adapter abuts
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["host_*"]                  # east: the host queue engine across a channel
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["s_axil_*"]                # north: AXI4-Lite on ctl_clk
modes = ["func", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]     # north: scan chains and test control
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # clocks and resets
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power straps on M8 and M9

[power]
macro_mw.fakeram7_64x256 = 3.0     # tower and staging SRAMs
macro_mw.fakeregfile_128x64 = 3.0  # context state register files
macro_mw.fakeram_256x128 = 5.0     # search-key SRAM

# Throughput and the two fixed latencies, from the testbench's workload run.
[[goal]]
figure = "bench_hops_per_kcycle"
min = 480

[[goal]]
figure = "bench_hop_latency_cycles"
max = 10

[[goal]]
figure = "bench_start_latency_cycles"
max = 8

# Outline: a die twice as wide as tall whose core holds the netlist with the
# read time-out and the macros at 53% starting utilization, about
# 274.9 x 137.4 um (491 to 495 rows of core).
[[goal]]
figure = "die_area_um2"
min = 37400
max = 38150
