foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
write_def $::env(DEF)
if { [info exists ::env(VERILOG)] } {
  write_verilog $::env(VERILOG)
}
