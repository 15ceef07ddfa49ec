source [file join [file dirname [info script]] reference_registers.tcl]
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# As sign-off times a layout: the project's constraints count their budgets
# from the built tree, and every clock is propagated after them.
set ::clock_tree_built 1
puts "CONSTRAINTS $::env(SDC)"
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
puts "CONSTRAINTS READ"

# REFERENCE REGISTERS
if {$::env(REFERENCES) ne ""} {
  write_sdc -digits 6 $::env(REFERENCES).sdc
  write_reference_registers $::env(REFERENCES).sdc $::env(REFERENCES)
}

# CLOCKED REGISTERS
# Every register's clock pin must see both edges of a clock. A register that
# misses one, as behind a clock gate that the timer does not pass, drops out
# of every port slack below without a warning.
set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $registers {
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
puts "REGISTERS [llength $registers], [llength $unclocked] without both clock edges: [lrange $unclocked 0 4]"

# PORT FIGURES
# A line a port: direction, name, the loads of an input or 1 for an output,
# the worst slack through the port (late rise, late fall, early rise, early
# fall) and the port net's wire delay on the same four. The wire delay is the
# largest arrival at a load less that at the input, or the arrival at the
# output less that at its driver.
set properties {max_rise max_fall min_rise min_fall}
set listing $::env(FIGURES).arrival
set figures [open $::env(FIGURES) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set slacks {}
  foreach property $properties {
    lappend slacks [get_property $port slack_$property]
  }
  if {$direction eq "input"} {
    set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    set count [llength $pins]
  } else {
    set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $pins] != 1} {
      error "output $name has [llength $pins] drivers"
    }
    set count 1
  }

  # The timer gives a port no arrival property, so it is read from the
  # report, a line for each clock edge that reaches the port.
  sta::redirect_file_begin $listing
  report_arrival -digits 4 $port
  sta::redirect_file_end
  set stream [open $listing]
  set lines [split [read $stream] "\n"]
  close $stream
  set arrival [dict create max_rise -1e30 max_fall -1e30 min_rise 1e30 min_fall 1e30]
  foreach line $lines {
    if {![regexp {r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> early_rise late_rise early_fall late_fall]} {
      continue
    }
    foreach property $properties value [list $late_rise $late_fall $early_rise $early_fall] {
      if {[string is double -strict $value]} {
        set pick [expr {[string match max* $property] ? "max" : "min"}]
        dict set arrival $property [expr "${pick}([dict get $arrival $property], $value)"]
      }
    }
  }

  set wires {}
  foreach property $properties {
    set at_port [dict get $arrival $property]
    set wire 0.0
    foreach pin $pins {
      set at_pin [get_property $pin arrival_$property]
      if {abs($at_port) > 1e20 || ![string is double -strict $at_pin] || abs($at_pin) > 1e20} {
        continue
      }
      set delay [expr {$direction eq "input" ? $at_pin - $at_port : $at_port - $at_pin}]
      set wire [expr {max($wire, $delay)}]
    }
    lappend wires $wire
  }
  puts $figures "$direction $name $count $slacks $wires"
}
close $figures
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "PORT FIGURES WRITTEN"
