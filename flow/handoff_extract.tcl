foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PARASITICS
# Extracted on OpenROAD with the settings of sign-off's own extraction, so that
# the hand-off SPEF equals the parasitics that sign-off times. The platform's
# wire rules have one process corner, so one extraction serves every timing
# corner. Neither the rules nor the technology LEF give vias a resistance, so
# each cut layer gets the platform's value in ohms.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
