source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair_slew.tcl]

# SLEW REPAIR
# Hold buffers from the repair at global route drive long wires to macro
# inputs, and the scan enable tree sees the routes for the first time.
global_route -start_incremental
repair_slew

# HOLD REPAIR
# The slew repair resizes cells on paths whose hold the repair before it had
# just closed, which left 3 to 12 ps at FF where 15 were aimed. Hold is
# repaired once more, with the delay cells, and the command skid's D nets
# still closed to it.
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# COMMAND FIELD HOLD
# The rule that kept hold repair off the command skid's D nets ends here.
source [file join [file dirname [info script]] command_skid.tcl]
foreach net [command_skid_nets] {
  $net setDoNotTouch 0
}

stage_report global_route
