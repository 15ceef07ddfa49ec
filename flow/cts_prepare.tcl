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
