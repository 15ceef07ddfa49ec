# Trunk nets that detailed routing took below M5 away from their pins lose
# their wires and are routed again, with every other wire kept.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]

set stream [open $::env(NETS)]
set names [split [string trim [read $stream]]]
close $stream

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
source $::env(TRUNK_ROUTING_TCL)

# On M5 to M7 the router put a 0.1 um shift between two M5 runs on M4, and
# again when routed a second time. Runs on M6 and M7 leave M5 for such
# shifts.
set_net_routing -layers M6-$::env(MAX_ROUTING_LAYER) $names

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 977 "Trunk reroute: no net $name."
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 978 "Trunk reroute: [llength $names] trunk nets routed again."
detailed_route -output_drc $::env(DRC_REPORT) -verbose 0
write_db $::env(OUT)
