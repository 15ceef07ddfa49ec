# Cells of the start database, by name
proc start_cells { file } {
  set start [dict create]
  set stream [open $file]
  foreach name [split [read $stream] "\n"] {
    if { $name != "" } {
      dict set start $name 1
    }
  }
  close $stream
  return $start
}

# Clock port of a clock net, followed back through the tree's buffers; a
# net behind a clock gate has none.
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB|CLKBUF)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
