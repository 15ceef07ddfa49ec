# Each clock's reference register as the timer holds it, read from the
# constraints that it wrote back, with the register's late and early clock
# arrival and the mean arrival over the registers, a line a clock. A clock
# whose budgets name no reference register gets no line.
proc write_reference_registers {written path} {
  set stream [open $written]
  set text [read $stream]
  close $stream
  set references {}
  foreach {match clock pin} [regexp -all -inline \
      {\-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }

  set stream [open $path w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $references $name]} {
      continue
    }
    set pins [dict keys [dict get $references $name]]
    if {[llength $pins] != 1} {
      error "$name counts its budgets from [llength $pins] registers: $pins"
    }
    set pin [get_pins [lindex $pins 0]]
    puts $stream [format "%s %s %.6f %.6f %.6f" $name [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] [mean_clock_arrival $name]]
  }
  close $stream
}
