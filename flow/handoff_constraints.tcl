source [file join [file dirname [info script]] reference_registers.tcl]
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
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
