foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ABSTRACT
# Every layer that the layout uses is closed over the whole die. The supply
# pins are opened again on M9 afterwards.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# NETLIST
source [file join [file dirname [info script]] logic_netlist.tcl]
write_logic_netlist $::env(NETLIST)

# PARASITICS
# The platform's wire rules have one process corner, so one extraction serves
# every timing corner. Neither the rules nor the technology LEF give vias a
# resistance, so each cut layer gets the platform's value in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
