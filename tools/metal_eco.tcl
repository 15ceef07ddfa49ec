# The router's own options for the metal-only stage (METAL_ECO_TCL).

# Global and detailed route of the nets that are not special. Antennas are
# cured with metal bridges alone, since the router's default cure may add
# repeater cells, which a metal-only change cannot have. The scratch session
# loads no timing.
proc eco_route { drc_report } {
  global_route
  detailed_route -output_drc $drc_report -verbose 1 -bridge_antennas -no_timing
}

# Layers of the given nets, a range such as M6-M7
proc eco_trunk_layers { names layers } {
  set_net_routing -layers $layers $names
}

# Opens, dead ends, rings and joints of the wiring, by metal alone
proc eco_wiring_faults { } {
  return [check_wiring -verbose]
}
