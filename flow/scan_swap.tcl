# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master] } {
    continue
  }
  # The reset synchronizers stay plain flops, out of the chains.
  if { [string match *sync_stage* [$inst getName]] } {
    incr kept
    continue
  }
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size flavour] } {
    utl::error FLW 901 "Scan swap: [$inst getName] is a $master, which has no scan twin here."
  }

  # The scan master has two pins more, which swapMaster refuses, so the flop
  # is rebuilt under its own name with the same connections.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops now scan flops, $kept synchronizer flops kept plain."
