# Endpoints whose extracted hold slack at FF falls under TARGET get delay
# cells in front of their own pin, on the routed database. The buffer drives
# only the endpoint, so the other loads of its net keep their arrival. This
# is the command skid's spare entry, whose field net also feeds the output
# entry's setup-critical path, and which the flow's repair leaves short.

source [file join [file dirname [info script]] routed_session.tcl]

set target $::env(TARGET)
set setup_floor $::env(SETUP_FLOOR)
set delay_cell [get_lib_cells $::env(DELAY_CELL)]

proc slack_at { pin delay corner } {
  set ends [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc short_ends { target } {
  set pins {}
  foreach end [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $target] {
    set pin [get_property $end endpoint]
    if { [get_property $pin is_port] || [string match spare_c* [get_full_name $pin]] } {
      continue
    }
    lappend pins [list [get_full_name $pin] [get_property $end slack]]
  }
  return $pins
}

# ROUTED DATABASE
# The electrical repair before this stage leaves every net it kept under
# dont_touch. A net that gets a delay cell is released first.
set fillers [remove_fill $block]
set start {}
foreach inst [$block getInsts] {
  lappend start [$inst getName]
}
global_route -start_incremental

# DELAY CELLS
# Each round puts one more delay cell in front of every endpoint still
# short, at the endpoint's pin. Placed by the tool's own choice, a few landed
# 10 to 20 um away in the register unit's channel between the towers. An endpoint whose setup at SS_aged is not SETUP_FLOOR above the
# cell's own slow delay (CELL_DELAY) gets none.
set before [short_ends $target]
set setup_before [worst_slack -max -scene SS_aged]
utl::info FLW 990 "Hold ECO: [llength $before] endpoints under $target at FF: [lrange $before 0 19]"
set touched [dict create]
set added 0
set refused {}
for { set round 1 } { $round <= $::env(ROUNDS) } { incr round } {
  set ends [short_ends $target]
  if { [llength $ends] == 0 } {
    break
  }
  foreach end $ends {
    lassign $end name slack
    if { [lsearch -exact $refused $name] >= 0 } {
      continue
    }
    set pin [get_pins $name]
    if { [slack_at $pin max SS_aged] < $setup_floor + $::env(CELL_DELAY) } {
      lappend refused $name
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    [$block findNet $net] setDoNotTouch 0
    dict set touched $net 1
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name hold_eco -net_name hold_eco
    incr added
  }
  utl::info FLW 991 "Hold ECO round $round: [llength $ends] endpoints short, $added delay cells so far."
}
set after [short_ends $target]
utl::info FLW 992 "Hold ECO: $added delay cells; [llength $after] endpoints under $target at FF: $after"
utl::info FLW 993 "Hold ECO: kept off by setup: $refused"
set worst 1e9
foreach end $before {
  set worst [expr { min($worst, [slack_at [get_pins [lindex $end 0]] max SS_aged]) }]
}
utl::info FLW 994 "Hold ECO: setup at SS_aged: worst [worst_slack -max -scene SS_aged], worst at the changed endpoints $worst, before [set setup_before]"

# PLACEMENT AND ROUTE
place_new_cells $block $start
route_and_fill $block [dict keys $touched] $fillers
