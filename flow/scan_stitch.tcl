set block [ord::get_db_block]
set chain_plan {clk 14 ctl_clk 2}
set band [expr { 5 * [$block getDefUnits] }]

# CLOCK OF EACH FLOP
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chain_plan $clock] } {
    utl::error FLW 911 "Scan stitch: [$inst getName] is clocked from '$clock', not from a chain clock."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# CHAINS BY LOCATION
# Each clock's flops are cut into strips of equal count across the core. A
# chain runs down one half of its strip and back up the other in bands of
# 5 um, so that it starts and ends near the scan pins on the north edge.
proc strip_order { flops band } {
  set flops [lsort -integer -index 1 $flops]
  set half [expr { [llength $flops] / 2 }]
  set order {}
  foreach part [list [lrange $flops 0 [expr { $half - 1 }]] [lrange $flops $half end]] direction {down up} {
    set rows [dict create]
    foreach flop $part {
      dict lappend rows [expr { [lindex $flop 2] / $band }] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if { $direction == "down" } {
      set keys [lreverse $keys]
    }
    set leftward 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if { $leftward } {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set leftward [expr { !$leftward }]
    }
  }
  return $order
}

set chains {}
foreach {clock count} $chain_plan {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 912 "Scan stitch: no scan flops on $clock."
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * $total / $count }]
    set last [expr { ($index + 1) * $total / $count - 1 }]
    lappend chains [list $clock [strip_order [lrange $flops $first $last] $band]]
  }
}

# WIRING
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 913 "Scan stitch: no port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Cells left driving nothing once a scan output is taken off its tie-off.
proc remove_dead_drivers { net } {
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [llength [$net getBTerms]] } {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if { $loads } {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { $input != "NULL" && [$iterm isInputSignal] && [$input getSigType] == "SIGNAL" } {
          $iterm disconnect
          lappend queue $input
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# A chain never ends on a flop whose output is also a port.
proc drives_port { inst } {
  set net [[$inst findITerm QN] getNet]
  return [expr { $net != "NULL" && [llength [$net getBTerms]] }]
}

set enable [port_net $block scan_en]
set index 0
foreach chain $chains {
  set flops [lindex $chain 1]
  for { set last [expr { [llength $flops] - 1 }] } { [drives_port [lindex $flops $last 0]] } { incr last -1 } { }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set chains [lreplace $chains $index $index [list [lindex $chain 0] $flops]]
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [output_net $block $inst QN]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set tie [$out getNet]
  $out disconnect
  $out connect $previous
  if { $tie != "NULL" } {
    remove_dead_drivers $tie
  }
  incr index
}

# CHAIN LIST
set stream [open $::env(SCAN_CHAINS_FILE) w]
puts $stream "# chain i runs from scan_in\[i\] to scan_out\[i\]; each stage inverts (QN to SI)"
puts $stream "# chain position clock instance"
set index 0
foreach chain $chains {
  set position 0
  foreach flop [lindex $chain 1] {
    puts $stream "$index $position [lindex $chain 0] [string map {\\ {}} [[lindex $flop 0] getName]]"
    incr position
  }
  utl::info FLW 914 "Scan chain $index on [lindex $chain 0]: $position flops."
  incr index
}
close $stream

source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] channel_density.tcl]
