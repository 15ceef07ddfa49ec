# CLOCK WIRES
# Trunks are routed on M5 to M7, so the tree is sized for M5 rather than for
# the platform's clock estimate, which is about 2.5 times M5's resistance.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Taken off the clock here and hung on an early tap of the register tree after
# it is built (cts_finish.tcl). Left on, they get a tree of their own, whose
# arrival bears no relation to the registers'.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match *clk [[$iterm getMTerm] getName]] } {
      lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "Clock tree: [llength $::macro_clock_pins] macro clock pins set aside."

# SPARE FLOP CLOCKS
# A spare flop takes the clock of most of the 16 scan flops nearest to it, so
# that a fix which uses it keeps the clock of the logic around it.
set block [ord::get_db_block]
set chain_clock [dict create]
set stream [open $::env(SCAN_CHAINS_FILE) r]
while { [gets $stream line] >= 0 } {
  if { ![string match "#*" $line] } {
    dict set chain_clock [lindex $line 3] [lindex $line 2]
  }
}
close $stream
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $chain_clock $name] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [dict get $chain_clock $name]]
  }
}
if { [llength $flops] != [dict size $chain_clock] } {
  utl::error FLW 943 "Spare flop clocks: [llength $flops] of [dict size $chain_clock] chain flops found."
}
set moved 0
foreach inst [$block getInsts] {
  if { ![string match spare_c*_flop [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest [lrange [lsort -integer -index 0 [lmap flop $flops {
    list [expr { abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y) }] [lindex $flop 2]
  }]] 0 15]
  set votes [llength [lsearch -all -index 1 $nearest ctl_clk]]
  set clock [expr { $votes > 8 ? "ctl_clk" : "clk" }]
  set pin [$inst findITerm CLK]
  if { [[$pin getNet] getName] != [[[$block findBTerm $clock] getNet] getName] } {
    $pin disconnect
    $pin connect [[$block findBTerm $clock] getNet]
    incr moved
  }
}
utl::info FLW 944 "Spare flop clocks: $moved spare flops moved to ctl_clk."
