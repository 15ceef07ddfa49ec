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
# takes at most MAX_ADDED new flops and keeps to MAX_SINKS in all.
set added [dict create]
set moved 0
set longest 0
set units [$block getDefUnits]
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
  if { $best == "" } {
    utl::error FLW 972 "ECO clock: no leaf of '$clock' has room for [$inst getName]."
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
write_db $::env(OUT)
