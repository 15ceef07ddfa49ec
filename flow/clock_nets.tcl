# CLOCK NET CLASSES
# A trunk net carries a clock from a clock port up to the last buffer level:
# every pin that it drives is the input of a buffer, an inverter or a clock
# gate. A net that reaches any register or macro clock pin is a leaf net.
# The same rule is applied to the routed DEF by scripts/clock_layers.py.
proc clock_tree_cell { master } {
  regexp {^(BUF|INV|CKINV|ICG)} [$master getName]
}

proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns {trunk nets} {leaf nets} below the given clock ports
proc clock_net_classes { ports } {
  set block [ord::get_db_block]
  set trunks {}
  set leaves {}
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr sinks
      set inst [$iterm getInst]
      if { [clock_tree_cell [$inst getMaster]] } {
        lappend queue [clock_output $inst]
      } else {
        set trunk 0
      }
    }
    if { $trunk && $sinks } {
      lappend trunks $net
    } else {
      lappend leaves $net
    }
  }
  return [list $trunks $leaves]
}
