=========================
margam-te metal-only ECOs
=========================

A fix found after the base masks are made is wired in metal from the spare clusters that the
layout holds. The metal-only stage takes the routed and filled DEF of a release and a list of
edits, routes only the nets that the edits touch, and writes the edited DEF, its GDS and its
netlist. It removes no fill, moves and creates no cell and runs no placement, since fill and
every cell are base layers. The main flow does not run it.

How the stage works
===================

The router's incremental route moves neighbouring nets and the clock trunks to make way, whatever
their wire type or dont_touch, so the stage never routes on the release database itself:

- The edit list is checked against the start DEF and the cells' LEFs.
- A scratch session reads the start DEF, applies the edits and sets the flow's routing layers,
  trunk layers and macro pin access. Every net that no edit touches is then made special, with
  its wires and vias as special wires, so that the router takes it as fixed metal. The edited
  nets are routed globally and in detail, on M2 to M7 as in the flow, with antennas cured by
  metal alone.
- The edited nets' statements are spliced into a copy of the start DEF. Everything else stays
  byte for byte, and the compare proves it: any other net, cell, fill, pin or special net that
  differs from the start fails the stage.
- The clock-layer check runs on the spliced DEF. Trunk nets with wire below M5 get a second held
  pass on M6 and M7, the trunk reroute's layers. The project's trunk reroute itself is not run,
  because it moves neighbours as well (run metal-eco-1).
- A check session on the final DEF counts antenna violations, wiring faults (opens, dead ends)
  and DRC violations over the whole die, writes the netlist and fails on any fault. The GDS is
  the flow's merge of the DEF with the cells' GDS.

Edit lists
==========

One edit a line; ``#`` starts a comment. Names may be written with or without the DEF's escaped
brackets (``u_regs.hop_limit_q[1]$_DFFE_PP_``).

.. list-table::
   :header-rows: 1

   * - line
     - does
   * - ``net NAME``
     - makes a new net, which must not exist
   * - ``disconnect INST PIN``
     - takes the pin off its net, for instance to break a spare's tie
   * - ``connect INST PIN NET``
     - puts a pin that is on no net onto NET
   * - ``development_test``
     - lifts the spare rule below, for tests on a layout without spares only

The stage fails on an unknown instance, pin or net, a supply pin, a pin that is still on a net
when it is connected, a pin of a cell other than a spare (``spare_cNNN_*``) connected to a logic
net (one of the start's nets other than a cluster's tie net), and an edited net that ends with
two drivers or with loads and no driver. A port that is an input counts as a driver. A logic
pin may join a new net, which is how a load moves onto a spare's output.

Running it
==========

::

    make eco ECO=FILE                                  # start: build/layout/final.def
    make eco ECO=FILE ECO_START=OTHER/final.def
    make eco-merge-check                               # the merge on the start, against its GDS
    make eco-trial-edits                               # build/eco/spare_trial.eco
    make eco ECO=build/eco/spare_trial.eco             # the trial, in build/eco/spare_trial

.. list-table::
   :header-rows: 1

   * - file in build/eco/NAME
     - holds
   * - ``final.def``, ``final.gds``, ``final.v``
     - the edited layout, its GDS and its netlist
   * - ``record.txt``
     - edits, nets rerouted, violations left, faults and the time of each step
   * - ``compare.txt``
     - the nets rerouted by name, and the count of nets byte-identical to the start
   * - ``clock_layers.txt``
     - the clock-layer check of the final DEF
   * - ``final_drc.rpt``, ``final_antenna.rpt``
     - the check session's reports

The trial edit puts the two inverters of one cluster in series ahead of a load pin. A session
times every input pin within 5 um of a cluster's inverter pair, with extracted wires: setup at
SS_aged through the pin and through its net's driver, hold at FF through the pin. The nearest pin
with over 100 ps of both setups and over 30 ps of hold is taken, since the pair adds about 20 ps.
The layout after the edit is signed off with ``signoff/margam_te_metal_trial.toml``, which
freezes base layers, pins, pin order and outline against the start.

Limits
======

- ASAP7's LEFs carry no antenna rules, so the antenna check counts nothing on this kit.
- Held nets are special in the scratch session, so a rerouted net keeps the DRC spacing to a
  trunk but not the trunk's double spacing. The check session warns where metal lies inside a
  non-default rule's spacing.
- The netlist is written from the DEF. Its wires are declared in another order than in the
  flow's netlist, and its instances are the same.
- Timing is not judged by the stage. A fix is timed by the sign-off configuration of the edited
  layout.
