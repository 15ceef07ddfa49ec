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
if { [info exists ::env(DATABASE)] } {
  read_db $::env(DATABASE)
} else {
  read_def $::env(DEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# EXTRACTION
# One process corner, via resistance from the platform, as for the hand-off.
# The parasitics are read back from SPEF, since the timer saw no wire on some
# nets straight after extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# Fill, decaps among it, leaves for the repair and comes back after routing.
proc remove_fill { block } {
  set fillers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(FILLER|DECAP)} $master] } {
      lappend fillers $master
      odb::dbInst_destroy $inst
    }
  }
  return [lsort -unique $fillers]
}

# Only the cells that are not in the list of names move.
proc place_new_cells { block names } {
  set old [dict create]
  foreach name $names {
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
}

# Wires of the nets in the list are routed again.
proc route_and_fill { block nets fillers } {
  foreach name $nets {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(DRC_REPORT) -verbose 0
  filler_placement $fillers
  global_connect
  write_db $::env(OUT)
}
