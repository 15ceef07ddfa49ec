source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair_slew.tcl]

# COMMAND FIELD HOLD
# The rule that kept hold repair off the command skid's D nets ends here.
source [file join [file dirname [info script]] command_skid.tcl]
foreach net [command_skid_nets] {
  $net setDoNotTouch 0
}

# SLEW REPAIR
# Hold buffers from the repair at global route drive long wires to macro
# inputs, and the scan enable tree sees the routes for the first time.
global_route -start_incremental
repair_slew
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

stage_report global_route
