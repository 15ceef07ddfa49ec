foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set report $::env(REPORT)
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] != "CORE_WELLTAP" } {
    incr cells
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set units [$block getDefUnits]
set stream [open $report w]
puts $stream "stage [file rootname [file tail $::env(DATABASE)]]"
puts $stream "cells $cells"
puts $stream [format "cell_area_um2 %.1f" [expr { double($area) / $units / $units }]]
puts $stream [format "slvt_pct %.1f" [expr { 100.0 * $slvt / $cells }]]
puts $stream [format "wns_ns %.4f" [expr { min(0, [worst_slack -max]) / 1000.0 }]]
puts $stream [format "tns_ns %.4f" [expr { [total_negative_slack -max] / 1000.0 }]]
puts $stream [format "worst_slack_ns %.4f" [expr { [worst_slack -max] / 1000.0 }]]
close $stream

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $report
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 >> $report
}
