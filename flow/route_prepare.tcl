# REPAIR OPTIONS
if { [info exists ::env(REPAIR_OPTIONS_TCL)] } {
  source $::env(REPAIR_OPTIONS_TCL)
}

# LAYERS
# Clock nets that reach no register or macro clock pin, the trunks, keep to
# M5 to M7; leaf nets route with the signals. The platform keeps back a
# quarter of every layer on top of what the grid's via stacks take. At that
# figure global routing ended with 311 tracks of overflow along the macros'
# pin edges and in the tower channel, all on edges with free tracks, and
# detailed routing closed there without a violation. A tenth leaves 12 tracks,
# all at macro pin edges.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1

# Layers net by net, where the router takes them (TRUNK_ROUTING_TCL)
source [file join [file dirname [info script]] clock_nets.tcl]
if { [info exists ::env(TRUNK_ROUTING_TCL)] } {
  source $::env(TRUNK_ROUTING_TCL)
}

# MACRO PIN ACCESS
# The macros' pins are small M4 squares on one edge, a minimum space from
# the macros' own M4 rails, and a via from M5 onto one of them reaches over
# that space. V4 obstructions over each pin column keep the access on M4.
set block [ord::get_db_block]
set cut [[[ord::get_db] getTech] findLayer V4]
set margin [expr { [$block getDefUnits] / 20 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    if { $left == {} || [$box xMin] < $left } {
      set left [$box xMin]
    }
    if { $right == {} || [$box xMax] > $right } {
      set right [$box xMax]
    }
  }
  set macro [$inst getBBox]
  odb::dbObstruction_create $block $cut [expr { $left - $margin }] [$macro yMin] \
    [expr { $right + $margin }] [$macro yMax]
}
