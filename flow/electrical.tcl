# Nets whose extracted slew comes within MARGIN percent of the limit are
# repaired on the routed database, with REPAIR_MARGIN percent in hand. Every other net keeps its wires, and
# every cell that the repair does not add keeps its place.

# CORNERS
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# EXTRACTION
# As for the hand-off: one process corner, via resistance from the platform
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)

# Read back from SPEF, since the timer saw no wire on some nets straight
# after extraction.
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# NETS NEAR THE LIMIT
# The scan enable is held by case analysis in the functional constraints,
# so it is released here, as the release 1.1 flow does for its slew repair.
unset_case_analysis [get_ports {scan_en test_mode}]
set limit [expr { $::env(MAX_SLEW) * (100 - $::env(MARGIN)) / 100.0 }]
set_max_transition $limit [current_design]
set near [dict create]
foreach corner {SS_aged SS} {
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner }
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { $pin != "" } {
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
set start {}
foreach inst [$block getInsts] {
  lappend start [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR
# Fill, decaps among it, goes for the repair and comes back after routing.
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(FILLER|DECAP)} $master] } {
    lappend fillers $master
    odb::dbInst_destroy $inst
  }
}
set fillers [lsort -unique $fillers]
set start [lmap name $start { expr { [$block findInst $name] == "NULL" ? [continue] : $name } }]
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_design -slew_margin $::env(REPAIR_MARGIN)
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
set old [dict create]
foreach name $start {
  dict set old $name 1
}
foreach inst [$block getInsts] {
  if { [dict exists $old [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set added [expr { [llength [$block getInsts]] - [llength $start] }]
foreach name [dict keys $near] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 980 "Electrical ECO: $added cells added."

# ROUTE AND FILL
detailed_route -output_drc $::env(DRC_REPORT) -verbose 0
filler_placement $fillers
global_connect
write_db $::env(OUT)
