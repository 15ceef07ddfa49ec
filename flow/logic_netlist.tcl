# Fill, decap and tap cells have no signal pin and stay out of the netlist.
proc write_logic_netlist { path } {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach terminal [$master getMTerms] {
        if { [$terminal getSigType] ni {POWER GROUND} } {
          set signal 1
          break
        }
      }
      if { !$signal } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $path
}
