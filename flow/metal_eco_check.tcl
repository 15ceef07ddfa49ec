# Routing checks of a DEF that the metal-only stage wrote, its netlist and
# its database. The stage fails on any antenna, wiring or DRC fault.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(METAL_ECO_TCL)

# CHECKS
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]
set wiring [eco_wiring_faults]
drt::check_drc -output_file $::env(DRC_REPORT)
set stream [open $::env(DRC_REPORT)]
set violations [regexp -all -line {violation type} [read $stream]]
close $stream
utl::info FLW 965 "Metal ECO check: $antennas antenna violations, $wiring wiring faults, $violations DRC violations."

# NETLIST
source [file join [file dirname [info script]] logic_netlist.tcl]
write_logic_netlist $::env(NETLIST)
write_db $::env(DATABASE)

if { $antennas || $wiring || $violations } {
  utl::error FLW 966 "Metal ECO check: the routing of $::env(DEF) is not clean."
}
