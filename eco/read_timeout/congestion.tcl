# Global route of the whole repaired design from scratch, so that its
# congestion reads as release 1.1's own global route does.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/clock_nets.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
if { [info exists ::env(TRUNK_ROUTING_TCL)] } {
  source $::env(TRUNK_ROUTING_TCL)
}
global_route -congestion_report_file $::env(REPORT) -congestion_iterations 30 -allow_congestion -verbose
