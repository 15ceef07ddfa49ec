set faults {}

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# CONSTRAINTS
tee -variable sdc_log -quiet [list read_sdc $::env(SDC)]
foreach line [split $sdc_log "\n"] {
  if { [regexp -nocase {not found|no match|matches nothing} $line] } {
    lappend faults "constraint matches nothing: $line"
  }
}

tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count what] } {
    lappend faults "$count $what"
  }
}

# MACROS
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  break
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name leaves the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height } {
    lappend faults "macro $name is off the placement grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if { [lindex $a 0] < [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]
         && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4] } {
      lappend faults "macros [lindex $a 0] and [lindex $b 0] overlap"
    }
  }
}

# PLACEMENT
if { [catch {check_placement -verbose} message] } {
  lappend faults "placement is not legal: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net} message] } {
    lappend faults "supply $net: $message"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if { [llength $faults] } {
  puts "check_placed: [llength $faults] faults"
  exit 1
}
puts "check_placed: no fault"
