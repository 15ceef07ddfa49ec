foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The mode's own constraints, with the port budgets counted from the built tree
set ::clock_tree_built 1
source $::env(SDC)
write_sdc -digits 6 $::env(WORK)/written.sdc

# REFERENCE REGISTERS
# The register that each clock's budgets count from, with its late and early
# clock arrival, and the mean arrival over the registers for comparison
set arrivals [open $::env(WORK)/arrivals.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference eq ""} {
    error "$name has no reference register"
  }
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
  puts $arrivals [format "%s %s %.6f %.6f %.6f" $name [get_full_name $reference] $late $early \
    [mean_clock_arrival $name]]
}
close $arrivals

# PORT SLEWS
# The slew that the constraints' driving cells give each input, which the
# timing model is written at in place of the cells
set slews [open $::env(WORK)/slews.txt w]
foreach port [all_inputs] {
  set values {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $slews "[get_full_name $port] $values"
}
close $slews

# REPORTS
if {$::env(CHECK) ne "none"} {
  set delay [dict get {setup max hold min} $::env(CHECK)]
  set report $::env(REPORT)
  set stream [open $report w]
  puts $stream "$::env(CHECK) at $::env(CORNER), mode $::env(MODE), parasitics extracted from the final layout"
  puts $stream "worst slack of each path group, then the worst 20 paths of each group in full"
  puts $stream ""
  close $stream
  report_checks -path_delay $delay -group_path_count 1 -format slack_only >> $report
  report_worst_slack -$delay -digits 3 >> $report
  report_tns -$delay -digits 3 >> $report
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
}
