foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source [file join [file dirname [info script]] common.tcl]

# START CELLS
# Every cell of the start database stays where it is. Its fill goes, to
# leave the new cells room, and comes back after routing.
set start [start_cells $::env(START_CELLS)]
remove_fillers

set locked {}
set new {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      lappend locked $inst
    }
  } else {
    lappend new [$inst getName]
    set origin([$inst getName]) [$inst getLocation]
  }
}
utl::info FLW 961 "ECO placement: [llength $new] new cells, [llength $locked] start cells locked."

# NEW CELLS
# Spread from the places near their pins, with the start cells as fixed
# obstacles and room left for routes: the free sites next to the old
# awaited flags lie in the channels around the context state memories,
# where the start's own routes already fill most tracks. Run eco-2 left the
# 256-to-1 read and the step issue 0.7 to 1.3 ns short with the new cells
# spread for room alone, so the spread is timing-driven as well.
set units [$block getDefUnits]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -routability_driven -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set largest 0
set total 0
set kept 0
foreach name $new {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  incr kept
  lassign $origin($name) x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($units) }]
  set total [expr { $total + $distance }]
  if { $distance > $largest } {
    set largest $distance
  }
}
utl::info FLW 962 [format "ECO placement: new cells moved %.1f um on average and %.1f um at most to legal sites." \
  [expr { $total / max(1, $kept) }] $largest]
utl::info FLW 976 "ECO placement: [expr { [llength $new] - $kept }] new cells taken out by the timing-driven placement, [llength [$block getInsts]] cells in all." 
write_db $::env(OUT)
