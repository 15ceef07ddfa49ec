foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/clock_nets.tcl

set start [start_cells $::env(START_CELLS)]

# LEAVES
# Each leaf net of the tree, with its clock, its buffer's place and its
# count of sinks. Leaves behind a clock gate are left out.
lassign [clock_net_classes {clk ctl_clk}] trunks leaves
set leaf_list {}
foreach net $leaves {
  set clock [clock_port $net]
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [dict exists $start [[$iterm getInst] getName]] } {
      incr sinks
    }
  }
  if { $clock == "" || $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaf_list [list $net $clock $x $y $sinks]
}
utl::info FLW 971 "ECO clock: [llength $leaf_list] leaf nets of the tree take new flops."

# NEW FLOPS
# Each goes on the nearest leaf buffer of its clock that has room; a leaf
# takes at most MAX_ADDED new flops and keeps to MAX_SINKS in all. A flop
# farther than MAX_LEAF_DISTANCE from every such leaf waits for a leaf of
# its own below.
set added [dict create]
set moved 0
set longest 0
set far {}
set units [$block getDefUnits]
set reach [expr { $::env(MAX_LEAF_DISTANCE) * $units }]
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  set clock [clock_port [$pin getNet]]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaf_list {
    lassign $leaf net leaf_clock lx ly sinks
    if { $leaf_clock != $clock } {
      continue
    }
    set count [expr { [dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0 }]
    if { $count >= $::env(MAX_ADDED) || $sinks + $count >= $::env(MAX_SINKS) } {
      continue
    }
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  if { $best == "" || [lindex $best 0] > $reach } {
    lappend far [list $inst $clock]
    continue
  }
  lassign $best distance net
  if { [$pin getNet] != $net } {
    $pin disconnect
    $pin connect $net
    incr moved
  }
  dict incr added [$net getName]
  set longest [expr { max($longest, $distance) }]
}
utl::info FLW 973 [format "ECO clock: %d new flops on %d leaves, %d of them moved to a nearer leaf, the farthest %.1f um from its buffer." \
  [expr { [::tcl::mathop::+ 0 {*}[dict values $added]] }] [dict size $added] $moved [expr { double($longest) / $units }]]

# NEW LEAVES
# Far flops are grouped around the first one left, MAX_ADDED at most and
# within half the reach of it. The group's buffer copies the master of the
# nearest leaf buffer and hangs on the same last trunk net, so the tree
# gains a leaf but no level, and its trunks keep their layers.
set leaf_count 0
while { [llength $far] } {
  lassign [lindex $far 0] seed clock
  lassign [$seed getLocation] sx sy
  set group {}
  set rest {}
  foreach entry $far {
    lassign $entry inst inst_clock
    lassign [$inst getLocation] x y
    if { $inst_clock == $clock && [llength $group] < $::env(MAX_ADDED)
         && abs($x - $sx) + abs($y - $sy) <= $reach / 2 } {
      lappend group $inst
    } else {
      lappend rest $entry
    }
  }
  set far $rest
  set cx 0
  set cy 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    incr cx $x
    incr cy $y
  }
  set cx [expr { $cx / [llength $group] }]
  set cy [expr { $cy / [llength $group] }]
  set nearest ""
  foreach leaf $leaf_list {
    lassign $leaf net leaf_clock lx ly sinks
    if { $leaf_clock == $clock } {
      set distance [expr { abs($lx - $cx) + abs($ly - $cy) }]
      if { $nearest == "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $net]
      }
    }
  }
  set leaf_net [lindex $nearest 1]
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set trunk_net [[$leaf_buffer findITerm A] getNet]
  set name "eco_clock_leaf_$leaf_count"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  foreach inst $group {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  utl::info FLW 974 [format "ECO clock: new leaf %s (%s) at (%.1f, %.1f) um on trunk net %s for %d flops, since the nearest leaf of '%s' with room is over %.1f um away." \
    $name [[$leaf_buffer getMaster] getName] [expr { double($cx) / $units }] [expr { double($cy) / $units }] \
    [$trunk_net getName] [llength $group] $clock $::env(MAX_LEAF_DISTANCE)]
  incr leaf_count
}

# Only the new leaf buffers and new cells in their way move.
if { $leaf_count } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
utl::info FLW 975 "ECO clock: $leaf_count new leaf buffers."
write_db $::env(OUT)
