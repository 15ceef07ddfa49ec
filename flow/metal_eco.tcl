# Scratch session of the metal-only stage. Every net that the edits leave
# alone becomes a special net whose shapes are special wires, so that the
# router sees it as fixed metal and neither moves nor reroutes it. Only the
# edited nets are routed, and their wiring is spliced into a copy of the
# start DEF afterwards; nothing else of this session is kept.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

proc instance_pin { name pin } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "Metal ECO: no instance $name."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 951 "Metal ECO: instance $name has no pin $pin."
  }
  return $iterm
}

# EDITS
# The edit list has been checked against the start DEF already; the lines
# come normalized, with the names as the DEF writes them.
set edited [dict create]
set stream [open $::env(EDITS)]
foreach line [split [read $stream] "\n"] {
  set words [split [string trim $line] " "]
  switch -- [lindex $words 0] {
    "" {
    }
    net {
      set name [lindex $words 1]
      if { [$block findNet $name] != "NULL" } {
        utl::error FLW 952 "Metal ECO: net $name exists already."
      }
      odb::dbNet_create $block $name
      dict set edited $name 1
    }
    disconnect {
      set iterm [instance_pin [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        utl::error FLW 953 "Metal ECO: [lindex $words 1]/[lindex $words 2] is on no net."
      }
      dict set edited [$net getName] 1
      $iterm disconnect
    }
    connect {
      set iterm [instance_pin [lindex $words 1] [lindex $words 2]]
      set net [$block findNet [lindex $words 3]]
      if { $net == "NULL" } {
        utl::error FLW 954 "Metal ECO: no net [lindex $words 3]."
      }
      if { [$iterm getNet] != "NULL" } {
        utl::error FLW 955 "Metal ECO: [lindex $words 1]/[lindex $words 2] is still on [[$iterm getNet] getName]."
      }
      $iterm connect $net
      dict set edited [$net getName] 1
    }
    default {
      utl::error FLW 956 "Metal ECO: unknown edit: $line"
    }
  }
}
close $stream

# TRUNK NETS
# Trunk nets that the clock-layer check faulted after a first pass are
# routed again in a second one, on M6 and above as the trunk reroute does.
set trunks {}
if { [info exists ::env(TRUNKS)] } {
  set stream [open $::env(TRUNKS)]
  foreach name [split [string trim [read $stream]]] {
    if { [$block findNet $name] == "NULL" } {
      utl::error FLW 961 "Metal ECO: no trunk net $name."
    }
    lappend trunks $name
    dict set edited $name 1
  }
  close $stream
}
set names [lsort [dict keys $edited]]
utl::info FLW 957 "Metal ECO: [llength $names] nets edited: $names"

# ROUTING SETTINGS
# The flow's routing layers, trunk layers and macro pin access. They are set
# while every net is still a plain net, since the router refuses layers for
# a special one.
source $::env(FLOW_DIR)/route_prepare.tcl
source $::env(METAL_ECO_TCL)
if { [llength $trunks] } {
  eco_trunk_layers $trunks M6-$::env(MAX_ROUTING_LAYER)
}

# HELD NETS
# A via's shape is its outline, so its origin is found from the via's own
# box.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $edited [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      incr held_shapes
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] \
          [expr { [$shape yMin] - [$box yMin] }] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 958 "Metal ECO: $held nets held as special nets, $held_shapes shapes."

foreach name $names {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTE
eco_route $::env(DRC_REPORT)

if { [llength [$block getInsts]] != $cells } {
  utl::error FLW 959 "Metal ECO: the route changed the cell count from $cells to [llength [$block getInsts]]."
}
set open {}
foreach name $names {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend open $name
  }
}
if { [llength $open] } {
  utl::error FLW 960 "Metal ECO: nets left without wire: $open"
}
write_def $::env(OUT)
