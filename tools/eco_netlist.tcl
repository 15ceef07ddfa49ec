# Takes the routed start database onto the ECO's target netlist with the
# router's own update_netlist, which keeps every cell and wire that still
# serves, pairs registers by name and places new cells near their pins.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(START)
set block [ord::get_db_block]

# START CELLS
set stream [open $::env(START_CELLS) w]
foreach inst [$block getInsts] {
  puts $stream [$inst getName]
}
close $stream

set changed [update_netlist $::env(TARGET)]
utl::info FLW 960 "ECO netlist: $changed nets with other pins, [llength [$block getInsts]] cells."
write_db $::env(OUT)
