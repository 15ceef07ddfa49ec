source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair_slew.tcl]

# SLEW REPAIR
# Hold buffers from the repair at global route drive long wires to macro
# inputs, and the scan enable tree sees the routes for the first time.
global_route -start_incremental
repair_slew
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

stage_report global_route
