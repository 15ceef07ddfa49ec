# CORNERS
# Setup at SS_aged, hold at SS and FF, as in the release 1.1 flow
define_corners SS_aged SS FF
foreach corner {SS_aged SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)

# Port budgets count from the registers' mean clock arrival, as in the
# release 1.1 flow after its tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source [file join [file dirname [info script]] common.tcl]

# START CELLS
# Repair works on the new cells and the nets that reach them; every start
# cell keeps its size and its place.
set start [start_cells $::env(START_CELLS)]
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] == "PLACED" } {
      lappend locked $inst
    }
  }
}

# Nets that reach no new cell keep their wires and buffers, and so do the
# clock nets: new flops hang on the leaf nets as they are.
source $::env(FLOW_DIR)/clock_nets.tcl
lassign [clock_net_classes {clk ctl_clk}] trunks leaves
foreach net [concat $trunks $leaves] {
  $net setDoNotTouch 1
}
set kept 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isDoNotTouch] } {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if { ![dict exists $start [[$iterm getInst] getName]] } {
      set touched 1
      break
    }
  }
  if { !$touched } {
    $net setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 969 "ECO route: $kept nets that reach no new cell are kept as they are."

# GLOBAL ROUTE
# The layers of the release 1.1 route, the clock trunks on M5 to M7. The
# start's routes stay; the nets that lost their wires in the netlist change
# are routed around them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
if { [info exists ::env(TRUNK_ROUTING_TCL)] } {
  source $::env(TRUNK_ROUTING_TCL)
}
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 967 [format "ECO route: before repair, setup %.1f ps at SS_aged, hold %.1f ps at SS and %.1f ps at FF." \
  [worst_slack -max -corner SS_aged] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
report_checks -path_delay max -corner SS_aged -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end

# REPAIR
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if { [info exists ::env(REPAIR_OPTIONS_TCL)] } {
  source $::env(REPAIR_OPTIONS_TCL)
}
repair_design
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40

# Start cells on the failing paths may change to a cell of the same
# footprint, another threshold voltage or drive, in their own place: run
# eco-2 missed setup by 1.3 ns with every start cell at its release 1.1 size.
foreach inst $locked {
  $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin 20 -match_cell_footprint
foreach inst $locked {
  $inst setDoNotTouch 1
}
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing -hold -hold_margin 15
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 968 [format "ECO route: after repair, setup %.1f ps at SS_aged, hold %.1f ps at SS and %.1f ps at FF." \
  [worst_slack -max -corner SS_aged] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
report_checks -path_delay max -corner SS_aged -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner SS_aged -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(REPAIRED)
if { [info exists ::env(SKIP_DETAILED_ROUTE)] } {
  exit
}

# DETAILED ROUTE
detailed_route -output_drc $::env(DRC_REPORT) -verbose 0
write_db $::env(OUT)
