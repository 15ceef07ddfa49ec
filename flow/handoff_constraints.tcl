source [file join [file dirname [info script]] reference_registers.tcl]
foreach lef $::env(LEFS) {
  read_lef $lef
}

# LIBRARIES
# Read as sign-off reads the kit, with the clock gates' enabled fall arc made
# unconditional. With the kit's condition the timer passes no rising edge
# through a gate while scan_en holds 1, so in shift the registers behind the
# gates would drop out of the mean clock arrival.
set libraries [exec python3 [file join [file dirname [info script]] .. scripts handoff_liberty.py] \
  --out $::env(WORK)/liberty {*}$::env(LIBS)]
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# CONSTRAINTS
# The mode's own constraints, read as sign-off reads them: from the project's
# root, one corner loaded, the budgets counted from the built tree and every
# clock propagated
set ::clock_tree_built 1
cd $::env(ROOT)
source $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
write_sdc -digits 6 $::env(WORK)/written.sdc

# REFERENCE REGISTERS
write_reference_registers $::env(WORK)/written.sdc $::env(WORK)/arrivals.txt
