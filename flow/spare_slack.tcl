# Slack of the input pins within RADIUS um of each spare cluster's inverter
# pair, for the choice of a net that the pair can be put in front of: setup
# at SS_aged through the load pin and through its net's driver, hold at FF
# through the load pin, in ps. A pin that no timed path passes gets none.

source [file join [file dirname [info script]] routed_session.tcl]

proc worst_slack_through { pin delay corner } {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner -group_path_count 1 \
               -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CLUSTERS
# A cluster's place is the middle of its two inverters.
set units [$block getDefUnits]
set radius [expr { int($::env(RADIUS) * $units) }]
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(c[0-9]{3})_inv_0$} [$inst getName] -> cluster] } {
    set other [$block findInst spare_${cluster}_inv_1]
    lassign [center $inst] x0 y0
    lassign [center $other] x1 y1
    lappend clusters [list $cluster [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
}
if { [llength $clusters] == 0 } {
  utl::error FLW 970 "Spare slack: no spare inverters in $::env(DEF)."
}

# CANDIDATES
# Signal inputs of logic cells, on nets that a logic cell drives
set stream [open $::env(REPORT) w]
puts $stream "cluster load net distance_um setup_load_ps setup_net_ps hold_load_ps"
set driver_setup [dict create]
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [center $inst] x y
  set near {}
  foreach cluster $clusters {
    lassign $cluster name cx cy
    set distance [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $distance <= $radius } {
      lappend near [list $name $distance]
    }
  }
  if { [llength $near] == 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" || [string match spare_* [[$driver getInst] getName]] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set setup [worst_slack_through $pin max SS_aged]
    set hold [worst_slack_through $pin min FF]
    set name [$net getName]
    if { ![dict exists $driver_setup $name] } {
      dict set driver_setup $name \
        [worst_slack_through [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] max SS_aged]
    }
    foreach entry $near {
      lassign $entry cluster distance
      puts $stream [format "%s %s/%s %s %.2f %s %s %s" $cluster [$inst getName] [[$iterm getMTerm] getName] \
        $name [expr { double($distance) / $units }] [expr { $setup eq "" ? "-" : $setup }] \
        [expr { [dict get $driver_setup $name] eq "" ? "-" : [dict get $driver_setup $name] }] \
        [expr { $hold eq "" ? "-" : $hold }]]
    }
    incr pins
  }
}
close $stream
utl::info FLW 971 "Spare slack: $pins input pins within $::env(RADIUS) um of [llength $clusters] clusters."
