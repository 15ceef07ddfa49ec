set block [ord::get_db_block]
# Leaf buffers carry up to 32 scan enable pins of 1 fF each plus their wire,
# and the next level up to 8 leaf buffers. A BUFx4 reaches the 70 ps limit at
# about 17 fF, so at that size the shift-mode slew repair split every leaf net.
set levels {{32 BUFx12f_ASAP7_75t_R} {8 BUFx12f_ASAP7_75t_R} {8 BUFx16f_ASAP7_75t_R}}

# SINKS
set root [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    $iterm disconnect
  }
}
if { ![llength $sinks] } {
  utl::error FLW 921 "Scan enable: no pin is driven by scan_en."
}

# TREE
# Each group is found by halving the sinks across their longer side.
proc split_groups { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lsort -integer -index 1 $sinks]
  set ys [lsort -integer -index 2 $sinks]
  set width [expr { [lindex $xs end 1] - [lindex $xs 0 1] }]
  set height [expr { [lindex $ys end 2] - [lindex $ys 0 2] }]
  set sorted [expr { $width >= $height ? $xs : $ys }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set count [llength $sinks]
set buffers {}
set level 0
foreach entry $levels {
  lassign $entry limit master
  set buffer [[ord::get_db] findMaster $master]
  set drivers {}
  set index 0
  foreach group [split_groups $sinks $limit] {
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set inst [odb::dbInst_create $block $buffer "scan_en_buffer_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      [lindex $sink 0] connect $net
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    [$inst findITerm Y] connect $net
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    $inst setLocation [expr { $x - [$buffer getWidth] / 2 }] [expr { $y - [$buffer getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    lappend buffers $inst
    lappend drivers [list [$inst findITerm A] $x $y]
    incr index
  }
  utl::info FLW 922 "Scan enable: $index buffers at level $level."
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $root
}
global_connect

# The timing-driven placement removes every buffer that it may touch.
foreach inst $buffers {
  $inst setDoNotTouch 1
}
utl::info FLW 923 "Scan enable: $count pins under a tree of $level levels."
