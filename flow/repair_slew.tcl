# SLEW REPAIR
# The functional constraints hold scan_en at 0, which leaves the scan enable
# tree without slews, and the tree keeps dont_touch from placement, so no
# repair sees it. Both are lifted for this repair, since shift mode needs the
# tree within the 70 ps limit too.
proc repair_slew { } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [string match scan_en_buffer_* [$inst getName]] } {
      $inst setDoNotTouch 0
      lappend names [$inst getName]
    }
  }
  unset_case_analysis [get_ports scan_en]
  repair_design_helper
  set_case_analysis 0 [get_ports scan_en]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      $inst setDoNotTouch 1
    }
  }
}
