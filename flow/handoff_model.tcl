foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output delays
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(MODE)_$::env(CORNER) -cell_name $design $::env(MODEL)
