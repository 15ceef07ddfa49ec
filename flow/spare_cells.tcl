set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# CLUSTER CONTENTS
# Two rows of cells: the lower one from the flop, the upper one ending at the tie.
set cluster_rows {
  {flop SDFHx1 xor2 XOR2x1 aoi22 AOI22x1 nand2_0 NAND2x2}
  {oai22 OAI22x1 nand2_1 NAND2x2 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx2 inv_1 INVx2 buf BUFx4 tie TIELOx1}
}
set widths {}
foreach row $cluster_rows {
  set width 0
  foreach {kind cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if { $master == "NULL" } {
      utl::error FLW 940 "Spare cells: no master ${cell}_ASAP7_75t_L."
    }
    incr width [$master getWidth]
  }
  lappend widths $width
}
set footprint [tcl::mathfunc::max {*}$widths]

# ROWS AND OBSTACLES
# Macros, taps and blockages are fixed by now; the logic is still movable.
# Rows are cut around the macros, so a row height can hold several segments.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [dict keys $rows] {
    if { $y < [$box yMax] && $y + $row_height > [$box yMin] } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc row_segment { y x1 x2 } {
  upvar rows rows
  if { [dict exists $rows $y] } {
    foreach segment [dict get $rows $y] {
      if { $x1 >= [lindex $segment 0] && $x2 <= [lindex $segment 1] } {
        return $segment
      }
    }
  }
  return {}
}

proc free_span { y x1 x2 } {
  upvar rows rows taken taken
  if { ![llength [row_segment $y $x1 $x2]] } {
    return 0
  }
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x1 < [lindex $span 1] && [lindex $span 0] < $x2 } {
        return 0
      }
    }
  }
  return 1
}

# LEGAL SITES
# The nearest pair of adjacent rows, within 10 um of the grid point, with the
# footprint free in both.
proc cluster_origin { x y } {
  upvar rows rows taken taken footprint footprint row_height row_height site site units units
  set reach [expr { 10 * $units }]
  set best {}
  foreach row_y [dict keys $rows] {
    set dy [expr { abs($row_y + $row_height - $y) }]
    if { $dy > $reach || ![dict exists $rows [expr { $row_y + $row_height }]] } {
      continue
    }
    set start [expr { (($x - $footprint / 2) / $site) * $site }]
    for { set step 0 } { $step * $site <= $reach } { incr step } {
      if { [llength $best] && $dy + $step * $site >= [lindex $best 0] } {
        break
      }
      foreach candidate [list [expr { $start - $step * $site }] [expr { $start + $step * $site }]] {
        set end [expr { $candidate + $footprint }]
        if { [free_span $row_y $candidate $end] && [free_span [expr { $row_y + $row_height }] $candidate $end] } {
          set best [list [expr { $dy + $step * $site }] $candidate $row_y]
          break
        }
      }
    }
  }
  return [lrange $best 1 2]
}

# CLUSTERS
# Every spare input is held at 0 by the cluster's tie, and every output is
# left open. The flop's clock joins clk here; the clock tree's prepare hook
# moves it to the clock of the flops around it once placement is final.
set clock_net [[$block findBTerm clk] getNet]
set stream [open $::env(SPARE_SITES) r]
set count 0
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  lassign $line cluster x_um y_um area
  set x [expr { round($x_um * $units) }]
  set y [expr { round($y_um * $units) }]
  set origin [cluster_origin $x $y]
  if { ![llength $origin] } {
    utl::error FLW 941 "Spare cells: no free sites for cluster $cluster near ($x_um, $y_um)."
  }
  lassign $origin x y
  set tie [odb::dbNet_create $block spare_${cluster}_lo]
  set inputs {}
  foreach row $cluster_rows {
    set left $x
    set orient [lindex [row_segment $y $left [expr { $left + $footprint }]] 2]
    foreach {kind cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $left [expr { $left + [$master getWidth] }]]
      incr left [$master getWidth]
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if { $kind == "tie" && $pin == "L" } {
          [$inst findITerm L] connect $tie
        } elseif { $kind == "flop" && $pin == "CLK" } {
          [$inst findITerm CLK] connect $clock_net
        } elseif { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
          [$inst findITerm $pin] connect $tie
        }
      }
      if { $kind != "flop" } {
        $inst setDoNotTouch 1
      }
    }
    set y [expr { $y + $row_height }]
  }
  $tie setDoNotTouch 1
  incr count
}
close $stream
global_connect
utl::info FLW 942 "Spare cells: $count clusters of 12 cells placed."
