foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# LINK
# Every instance needs a master in the LEF and a cell in the Liberty.
set block [ord::get_db_block]
set missing 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[get_lib_cells -quiet */$master] eq ""} {
    puts "NO LIBERTY CELL $master [$instance getName]"
    incr missing
  }
}
puts "LINKED [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $missing without a Liberty cell"

# PARASITICS
# A driver without parasitics counts only where its net has a load. Unread
# inputs and unused outputs have no wire.
if {$::env(SPEF) ne ""} {
  puts "SPEF READ"
  read_spef $::env(SPEF)
  set listing $::env(WORK)/unannotated.txt
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Found} $line] || [string trim $line] eq ""} {
      puts $line
      continue
    }
    set driver [string trim $line]
    if {[string first / $driver] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    } else {
      set net [get_nets $driver]
    }
    # An output pin left unconnected has no net, and so no load.
    if {$net eq "" || $net eq "NULL"} {
      set loads 0
    } else {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    puts "UNANNOTATED $driver loads $loads"
  }
  close $stream
}
puts "READBACK DONE"
