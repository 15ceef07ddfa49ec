foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
source [file join [file dirname [info script]] common.tcl]

# CHAINS OF THE START
set chains [dict create]
set clocks [dict create]
set stream [open $::env(START_CHAINS)]
foreach line [split [read $stream] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line chain position clock name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 963 "ECO scan: chain flop $name is gone."
  }
  dict lappend chains $chain $inst
  dict set clocks $chain $clock
}
close $stream

# NEW FLOPS
# Scan flops that no chain holds yet, with their scan input still tied.
set members [dict create]
dict for {chain flops} $chains {
  foreach inst $flops {
    dict set members [$inst getName] $chain
  }
}
set new {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $members [$inst getName]] } {
    lappend new $inst
  }
}

# PLACES IN THE CHAINS
# Each new flop goes in behind the nearest flop of a chain on its own clock.
# A chain pays 2 um for each flop that it has already taken, which spreads
# the new flops over the chains near them, and no flop goes in behind the
# last of a chain, which drives the scan output.
set units [$block getDefUnits]
set price [expr { 2 * $units }]
set added [dict create]
set after [dict create]
foreach chain [dict keys $chains] {
  dict set added $chain 0
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new] {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  foreach chain [dict keys $chains] {
    if { [dict get $clocks $chain] != $clock } {
      continue
    }
    set flops [dict get $chains $chain]
    set last [expr { [llength $flops] - 1 }]
    set index 0
    foreach flop [lrange $flops 0 end-1] {
      lassign [$flop getLocation] fx fy
      set cost [expr { abs($fx - $x) + abs($fy - $y) + $price * [dict get $added $chain] }]
      if { $best == "" || $cost < [lindex $best 0] } {
        set best [list $cost $chain $flop]
      }
      incr index
    }
  }
  if { $best == "" } {
    utl::error FLW 964 "ECO scan: no chain on '$clock' for [$inst getName]."
  }
  lassign $best cost chain flop
  dict incr added $chain
  dict lappend after [$flop getName] $inst
}

# WIRING
# A new flop takes over the scan input net of the flop that follows it, and
# that flop then takes the new one's output. The ties that held the new
# scan inputs go.
set ties {}
set index_out [dict create]
dict for {chain flops} $chains {
  set order {}
  foreach flop $flops {
    lappend order $flop
    if { ![dict exists $after [$flop getName]] } {
      continue
    }
    foreach inst [dict get $after [$flop getName]] {
      lappend order $inst
    }
  }
  # From the end back, so that a run of new flops behind one old flop is
  # wired from its far end.
  for { set index [expr { [llength $order] - 2 }] } { $index > 0 } { incr index -1 } {
    set inst [lindex $order $index]
    if { [dict exists $members [$inst getName]] } {
      continue
    }
    set next [lindex $order [expr { $index + 1 }]]
    set input [$inst findITerm SI]
    set tie [$input getNet]
    $input disconnect
    set next_input [$next findITerm SI]
    set chain_net [$next_input getNet]
    $input connect $chain_net
    set output [[$inst findITerm QN] getNet]
    $next_input disconnect
    $next_input connect $output
    lappend ties $tie
  }
  dict set chains $chain $order
}

# The new flops' ties, once nothing else takes them
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# CHAIN LIST
set stream [open $::env(CHAINS) w]
puts $stream "# chain i runs from scan_in\[i\] to scan_out\[i\]; each stage inverts (QN to SI)"
puts $stream "# chain position clock instance"
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    puts $stream "$chain $position [dict get $clocks $chain] [string map {\\ {}} [$flop getName]]"
    incr position
  }
  utl::info FLW 965 "ECO scan: chain $chain on [dict get $clocks $chain] has $position flops,\
    [dict get $added $chain] of them new."
}
close $stream
utl::info FLW 966 "ECO scan: [llength $new] new flops stitched, $removed tie cells removed."
write_db $::env(OUT)
