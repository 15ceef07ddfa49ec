source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] repair_slew.tcl]
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival from here on.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising-edge arrival of a clock at a pin, midway between early and late
proc rise_arrival { pin clock scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 931 "Clock tree: no arrival of $clock at $pin."
  }
  return [expr { ($early + $late) / 2 }]
}

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# EARLY MACRO TAP
# Each macro clock pin is driven by its own buffer beside the pin, since a
# macro clock pin loads 25 fF and only the largest buffers keep the clock slew
# limit at SS_aged with that load. The buffer's input joins a nearby net of the
# register tree, either directly or through a repeater placed at that net's
# nearest pin. Of those nets, the ones whose arrival fits best are tried in
# turn, and the one that brings the pin closest to 60 ps ahead of the
# registers' mean is kept; nets up to 120 um away are tried only where none
# within 60 um comes within 15 ps. A net takes two macro pins at most. A choice
# whose input slew would pass 40 ps is taken only where no other fits, so that
# the tree's own slew holds: a direct stub to the far state register files
# estimated 62 to 78 ps, and routed at 71 ps. The macros' reads then gain that
# time, and the 50 ps hold of their inputs is covered without hold buffers.
set early 60
set tap_delay 25
set repeater_delay 20
set reaches {60 120}
set tolerance 15
set tries 10
set slew_limit 40
set used {}
set units [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# Tap nets with their arrival and pin places, ungated part of the tree only
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set arrival 0.0
  } else {
    set inst [$driver getInst]
    set arrival [rise_arrival [$inst getName]/[[$driver getMTerm] getName] clk $scene]
  }
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [center [[$iterm getInst] getBBox]]
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      lappend queue [clock_output $inst]
    }
  }
  lappend taps [list $net $arrival $places]
}

# Hangs the macro buffer on a tap net, directly or through the repeater
proc hang_tap { buffer repeater feed net form place } {
  [$buffer findITerm A] disconnect
  [$repeater findITerm A] disconnect
  if { $form == "direct" } {
    [$buffer findITerm A] connect $net
    return
  }
  lassign $place x y
  set master [$repeater getMaster]
  $repeater setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  [$repeater findITerm A] connect $net
  [$buffer findITerm A] connect $feed
}

proc input_slew { inst } {
  get_property [get_pins [$inst getName]/A] slew_max
}

set index 0
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set macro [$iterm getInst]
  set pin [$macro getName]/[[$iterm getMTerm] getName]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set target [expr { [mean_clock_arrival clk $scene] - $early }]

  # Buffer beside the pin, outside the macro's edge
  set leaf [odb::dbNet_create $block "macro_clock_$index"]
  $leaf setSigType CLOCK
  set inst [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  [$inst findITerm Y] connect $leaf
  $iterm connect $leaf
  set macro_box [$macro getBBox]
  set gap [expr { $units }]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set x [expr { [$macro_box xMin] - $gap - [$buffer_master getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $gap }]
  }
  $inst setLocation $x [expr { $pin_y - [$buffer_master getHeight] / 2 }]
  $inst setPlacementStatus PLACED

  # Repeater for a long stub, removed again if unused
  set feed [odb::dbNet_create $block "macro_clock_feed_$index"]
  $feed setSigType CLOCK
  set repeater [odb::dbInst_create $block $repeater_master "macro_clock_repeater_$index"]
  [$repeater findITerm Y] connect $feed
  $repeater setLocation $x [expr { $pin_y - [$repeater_master getHeight] / 2 }]
  $repeater setPlacementStatus PLACED

  # Nearby nets, best predicted arrival first; farther ones only if none fits
  set best {}
  set tried {}
  foreach reach $reaches {
    set candidates {}
    foreach tap $taps {
      lassign $tap net arrival places
      set name [$net getName]
      if { [dict exists $used $name] && [dict get $used $name] >= 2 } {
        continue
      }
      set nearest {}
      foreach place $places {
        lassign $place x y
        set distance [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $units }]
        if { ![llength $nearest] || $distance < [lindex $nearest 0] } {
          set nearest [list $distance $place]
        }
      }
      if { ![llength $nearest] || [lindex $nearest 0] > $reach } {
        continue
      }
      foreach form {direct repeated} delay [list $tap_delay [expr { $tap_delay + $repeater_delay }]] {
        if { ![dict exists $tried "$name $form"] } {
          lappend candidates [list [expr { abs($arrival + $delay - $target) }] $net $form [lindex $nearest 1]]
        }
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr { $tries - 1 }]] {
      lassign $candidate predicted net form place
      dict set tried "[$net getName] $form" 1
      hang_tap $inst $repeater $feed $net $form $place
      estimate_parasitics -placement
      set offset [expr { abs($target - [rise_arrival $pin clk $scene]) }]
      set slew [input_slew $inst]
      if { $form == "repeated" } {
        set slew [expr { max($slew, [input_slew $repeater]) }]
      }
      set cost $offset
      if { $slew > $slew_limit } {
        set cost [expr { $cost + 1000 }]
      }
      if { ![llength $best] || $cost < [lindex $best 0] } {
        set best [list $cost $net $form $place $offset $slew]
      }
    }
    if { [llength $best] && [lindex $best 0] <= $tolerance } {
      break
    }
  }
  if { ![llength $best] } {
    utl::error FLW 935 "Clock tree: no tree net within [lindex $reaches end] um of $pin."
  }
  lassign $best cost net form place offset slew
  hang_tap $inst $repeater $feed $net $form $place
  if { $form == "direct" } {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $feed
  } else {
    $repeater setDoNotTouch 1
  }
  dict incr used [$net getName]
  $inst setDoNotTouch 1
  utl::info FLW 932 [format "Clock tree: %s on %s (%s), %.1f ps from its aim, input slew %.1f ps." \
    $pin [$net getName] $form $offset $slew]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK BALANCE
# Paths between clk and ctl_clk are timed as single-cycle paths, so the
# earlier of the two trees is delayed at its root by a chain of buffers until
# the registers' mean arrivals lie within 8 ps of each other.
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain 0
set balance_buffers {}
set last_gap {}
while { $chain < 8 } {
  set gap [expr { [mean_clock_arrival clk $scene] - [mean_clock_arrival ctl_clk $scene] }]
  utl::info FLW 937 [format "Clock tree: clk arrives %.1f ps after ctl_clk." $gap]
  if { abs($gap) <= 8 } {
    break
  }

  # A buffer that only moves the gap to the other side is taken out again;
  # further buffers would swing it back and forth and add latency to both trees.
  if { [llength $last_gap] && abs($gap) >= abs($last_gap) } {
    set inst [lindex $balance_buffers end]
    set driven [[$inst findITerm Y] getNet]
    set root [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$driven getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $root
    }
    odb::dbNet_destroy $driven
    set balance_buffers [lrange $balance_buffers 0 end-1]
    estimate_parasitics -placement
    utl::info FLW 937 [format "Clock tree: clk arrives %.1f ps after ctl_clk, last buffer removed." $last_gap]
    break
  }
  set last_gap $gap
  set early_port [expr { $gap > 0 ? "ctl_clk" : "clk" }]
  set root [[$block findBTerm $early_port] getNet]
  set driven [odb::dbNet_create $block "clock_balance_$chain"]
  $driven setSigType CLOCK
  set inst [odb::dbInst_create $block $balance_master "clock_balance_buffer_$chain"]
  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm connect $driven
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $driven
  lassign [center [[lindex $loads 0] getBBox]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend balance_buffers $inst
  detailed_placement
  estimate_parasitics -placement
  incr chain
}
foreach inst $balance_buffers {
  $inst setDoNotTouch 1
}
global_connect

# Constraints again, since the tree now has its macro taps and root buffers
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival clk $scene]
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  utl::info FLW 933 [format "Clock tree: %s %.1f ps ahead of the registers' mean of %.1f ps." \
    $pin [expr { $mean - [rise_arrival $pin clk $scene] }] $mean]
}

# TRUNK RULE
# Double spacing on the trunk layers, at the layers' own width. M5 to M7 take
# only the minimum width or five times it and more (their width tables, and
# the deck's rule against even multiples). The router writes a rule of twice
# the width as minimum width without its spacing, and trunks five times as
# wide left 194 violations on M6. Leaf nets keep the default rule.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
lassign [clock_net_classes {clk ctl_clk}] trunks leaves
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 934 "Clock tree: [llength $trunks] trunk nets, [llength $leaves] leaf nets."

# SLEW REPAIR
repair_slew
detailed_placement
estimate_parasitics -placement

# SPARES
# The tree has its sinks now, so the spare flops join the gates under
# dont_touch, and no repair from here on resizes or moves a spare.
foreach inst [$block getInsts] {
  if { [string match spare_c* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# TIMING REPAIR
# Setup at SS_aged, hold at SS and FF, with parasitics from the placement.
# The platform's list bars every xp cell, the delay cells HB1xp67 to HB4xp67
# among them, and hold repair then pads with two or three plain buffers where
# one delay cell serves. The flow bars them again ahead of the repair after
# global routing, which is left as it is.
unset_dont_use [get_lib_cells */HB*xp67_*]

# The command fields have a 0 ps minimum budget into the command skid, whose
# data registers also take host_cmd_valid, the latest input. Hold repair may
# not pad the nets into those registers' D pins, where the valid and the
# fields have joined, so that it pads each field on its own branch and the
# valid's path keeps its setup slack. The repair after global routing keeps
# the rule, and its post hook lifts it.
source [file join [file dirname [info script]] command_skid.tcl]
foreach net [command_skid_nets] {
  $net setDoNotTouch 1
}
if { [info exists ::env(REPAIR_OPTIONS_TCL)] } {
  source $::env(REPAIR_OPTIONS_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report cts
