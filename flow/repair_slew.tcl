# SLEW REPAIR
# The functional constraints hold scan_en and test_mode at 0, which leaves
# the scan enable tree and the nets behind test_mode without slews, and the
# tree keeps dont_touch from placement, so no repair sees them. Both are
# lifted for this repair, since sign-off holds every net to the 70 ps limit
# whatever the case analysis; test_mode's inverter once drove ten gates over
# 90 um at 176 ps.
proc repair_slew { } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [string match scan_en_buffer_* [$inst getName]] } {
      $inst setDoNotTouch 0
      lappend names [$inst getName]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design_helper
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      $inst setDoNotTouch 1
    }
  }
}
