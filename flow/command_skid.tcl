# The nets into the command skid's data registers, where host_cmd_valid and
# the command fields join.
proc command_skid_nets { } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match {u_host.u_command_skid.*_data_q*} [$inst getName]] } {
      set net [[$inst findITerm D] getNet]
      if { $net != "NULL" } {
        lappend nets $net
      }
    }
  }
  return $nets
}
