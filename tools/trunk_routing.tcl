# The router's -clock layer range passes over nets that drive clock gates,
# which it counts as leaves, so every trunk net gets its layers by name.
lassign [clock_net_classes {clk ctl_clk}] trunks leaves
set_net_routing -layers M5-$::env(MAX_ROUTING_LAYER) [lmap net $trunks { $net getName }]
utl::info FLW 936 "Trunk routing: [llength $trunks] nets kept to M5-$::env(MAX_ROUTING_LAYER)."
