# Nets whose extracted slew comes within MARGIN percent of the limit are
# repaired on the routed database, with REPAIR_MARGIN percent in hand. Every other net keeps its wires, and
# every cell that the repair does not add keeps its place.
source [file join [file dirname [info script]] routed_session.tcl]

# NETS NEAR THE LIMIT
# The scan enable is held by case analysis in the functional constraints,
# so it is released here, as the release 1.1 flow does for its slew repair.
# Spare ties hold no transition and stay out by name.
unset_case_analysis [get_ports {scan_en test_mode}]
set limit [expr { $::env(MAX_SLEW) * (100 - $::env(MARGIN)) / 100.0 }]
set_max_transition $limit [current_design]
set near [dict create]
foreach corner {SS_aged SS} {
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner }
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { $pin != "" && ![string match spare_c* $name] } {
        dict set near [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
}
utl::info FLW 979 "Electrical ECO: [dict size $near] nets within $::env(MARGIN)% of the slew limit: [dict keys $near]"

foreach net [$block getNets] {
  if { ![dict exists $near [$net getName]] && [$net getSigType] ni {POWER GROUND} } {
    $net setDoNotTouch 1
  }
}

# The hold stage's delay cells keep their size, so a net that one drives is
# mended by a buffer after it.
foreach inst [$block getInsts] {
  if { [string match hold_eco* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set fillers [remove_fill $block]
set start {}
foreach inst [$block getInsts] {
  lappend start [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_design -slew_margin $::env(REPAIR_MARGIN)
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells $block $start
utl::info FLW 980 "Electrical ECO: [expr { [llength [$block getInsts]] - [llength $start] }] cells added."
route_and_fill $block [dict keys $near] $fillers
