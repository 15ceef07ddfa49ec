foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The mode's own constraints, with the port budgets counted from the built
# tree, for the reports and the port slews
set ::clock_tree_built 1
source $::env(SDC)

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
