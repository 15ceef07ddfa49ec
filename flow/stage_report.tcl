# STAGE REPORT
# Writes a stage's figures to LAYOUT_DIR/STAGE_timing.rpt and two lines to
# the run list: cells, area, setup and hold at each corner, clock skew.
proc stage_report { stage } {
  set block [ord::get_db_block]
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
      incr cells
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }
  set units [$block getDefUnits]
  set area [expr { double($area) / $units / $units }]

  set report [file join $::env(LAYOUT_DIR) ${stage}_timing.rpt]
  set stream [open $report w]
  puts $stream "stage $stage"
  puts $stream "cells $cells"
  puts $stream [format "cell_area_um2 %.1f" $area]
  set figures {}
  foreach corner $::env(CORNERS) {
    set setup [expr { [worst_slack -max -scene $corner] / 1000.0 }]
    set setup_total [expr { [total_negative_slack -max -scene $corner] / 1000.0 }]
    set hold [expr { [worst_slack -min -scene $corner] / 1000.0 }]
    set hold_total [expr { [total_negative_slack -min -scene $corner] / 1000.0 }]
    puts $stream [format "setup_wns_%s_ns %.4f" $corner $setup]
    puts $stream [format "setup_tns_%s_ns %.4f" $corner $setup_total]
    puts $stream [format "hold_wns_%s_ns %.4f" $corner $hold]
    puts $stream [format "hold_tns_%s_ns %.4f" $corner $hold_total]
    lappend figures [format "%s setup %.3f (TNS %.3f) hold %.3f (TNS %.3f)" \
      $corner $setup $setup_total $hold $hold_total]
  }
  close $stream

  report_clock_skew -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set runs [open [file join $::env(LAYOUT_DIR) RUNS.txt] a]
  set stamp [clock format [clock seconds] -gmt 1 -format %Y-%m-%dT%H:%M:%SZ]
  puts $runs [format "%s %s: %d cells, %.1f um2" $stamp $stage $cells $area]
  puts $runs "  [join $figures {; }] ns"
  close $runs
}
