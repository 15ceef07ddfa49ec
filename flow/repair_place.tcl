# SETUP REPAIR
# The slew repair ahead of detailed placement buffers wide fanouts, such as
# the node mux's selects, with no regard to timing, so a setup repair at the
# aged corner follows legalization.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
