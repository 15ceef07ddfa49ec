===========
metal-eco-1
===========

The first runs of the metal-only stage (``doc/metal_eco.rst``), on 4 threads in one build folder.
The stage's make rules were not yet in ``tools/``: they ran from a copy given to make with
``-f``, so each command below is ``make -f Makefile -f RULES ... THREADS=4``. Two start layouts
were used:

- release 1.4's ``final.def``, from the main line's build at ``44b245e``;
- the spare-stage layout of main-line commit ``4790625`` (101 clusters), copied to
  ``build/layout15``. It is not release 1.5, so the trial edit on it only proves the mechanism.

Release 1.4 has no spares, so the two edits on it are development tests and lift the spare rule
(``development_test``). ``dev_bypass_buffer.eco`` takes the inverter ``_62604_`` off the output
of the slew buffer ``load_slew132628`` and puts it on the buffer's input net.
``dev_trunk_reroute.eco`` takes the clock gate ``u_rsp.u_beat0_gate.u_icg`` off its trunk net
and puts it back, and runs with the trunk layers left out of the route (``ECO_ENV`` without
``TRUNK_ROUTING_TCL``). The trunk then fell below M5, with 25 faults and 31.69 um on M3 and M4,
and needed the trunk pass.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - start
     - nets rerouted
     - nets held
     - violations, route / final check
     - trunk pass
     - wall time
   * - ``ECO=tests/cases/metal_eco/dev_bypass_buffer.eco``
     - release 1.4
     - 2: ``_05951_``, ``net132612``
     - 62,686 (1,292,127 shapes)
     - 0 / 0
     - none
     - 47 s
   * - ``ECO=tests/cases/metal_eco/dev_trunk_reroute.eco``
     - release 1.4
     - 1: ``clknet_leaf_2_clk``
     - 62,687
     - 0 / 0
     - 1 net, 0 violations
     - 66 s
   * - ``eco-trial-edits``, then ``ECO=build/eco/spare_trial.eco``
     - ``4790625``
     - 4: ``_14368_``, ``spare_c081_lo``, ``eco_trial_mid``, ``eco_trial_out``
     - 62,622 (1,282,849 shapes)
     - 0 / 0
     - none
     - 16 s and 53 s

In every run the compare found every other net byte for byte as in the start, and the rest of
the DEF unchanged (cells, fill, pins, special nets). The final check counted 0 wiring faults and
0 DRC violations over the whole die, and the clock-layer check passed. Of the time, the route
session took 5.5 to 6.6 s (the detailed route 3.7 to 4.4 s), the splice and the compare 4 to
7 s each, the check session 2 s and the GDS merge 9 s. The record of the trial:

.. code-block:: text

   metal_eco: 10 edits, 4 nets to route: spare_c081_lo _14368_ eco_trial_mid eco_trial_out
   route: [INFO FLW-0958] Metal ECO: 62622 nets held as special nets, 1282849 shapes.
   nets rerouted 4: _14368_ spare_c081_lo eco_trial_mid eco_trial_out
   nets unchanged 62622 of 62624 in the start, byte-identical
   clock_layers: no trunk wire below M5
   final: [INFO FLW-0965] Metal ECO check: 0 antenna violations, 0 wiring faults, 0 DRC violations.

The trial's load is ``_45768_/A`` (an AND2x4 on ``_14368_``), 0.27 um from cluster c081; 20,609
of the 27,301 input pins within 5 um of a cluster met the bars. A geometric XOR of the trial's GDS
against the start's (``strmxor -u``) differs on M2 to M5 and V1 to V4 only, inside 227.58 to
230.06 by 74.86 to 76.07 um; the bypass's differs on the same layers inside 225.17 to 227.55 by
98.69 to 100.36 um. The router's timing of both layouts, with extracted wires:

.. list-table::
   :header-rows: 1

   * - pin
     - setup at SS_aged (ps)
     - hold at FF (ps)
     - slew at SS_aged (ps)
   * - ``_45768_/A``, before / after the trial edit
     - 537.7 / 521.3
     - 132.4 / 139.0
     - 27.0 / 10.5
   * - ``_62604_/A``, before / after the bypass
     - 1,449.5 / 1,472.6
     - 65.1 / 55.8
     - 18.0 / 65.0

Worst setup and hold of the whole design did not move (+54.5 and +18.0 ps on the spare layout,
+54.3 and +17.9 ps on release 1.4). The bypass brings the inverter's slew to 65 ps, near the
70 ps limit, which is acceptable for a test only.

A later spare layout from the main line's build folder (``final.def`` with SHA-256 beginning
``6d2da466``) gave the same result: the chooser took ``_55112_/A1`` on ``net144928``, 0.27 um
from cluster c044 (setup 140.3 ps through the pin and 100.4 ps through the net's driver, hold
81.3 ps), and the stage rerouted 4 nets with 0 violations in 49 s, every other net unchanged.
The nearest pin that passes the bars can thus sit just over them.

Merge and netlist
=================

``make eco-merge-check`` merges a start DEF as the stage merges an edited one and compares the
result with the flow's own GDS record by record:

.. code-block:: text

   release 1.4:  metal_eco: 10544764 GDS records alike, 322 differing only in their dates
   4790625:      metal_eco: 10482490 GDS records alike, 326 differing only in their dates
   6d2da466:     metal_eco: 10537299 GDS records alike, 324 differing only in their dates

KLayout's ``strmcmp`` also found the first pair equal. The netlist that the check session writes
from release 1.4's DEF has the instances of the flow's ``final.v`` in the same order; only the
order of the wire declarations and the first comment line differ.

Faults seen
===========

Routed by the project's trunk reroute. In the first version of the trunk pass, the spliced DEF
was written to a database and ``flow/trunk_reroute.tcl`` ran on it as the flow's trunk stage
does, and only the trunk's wiring was taken back. That route itself ended with 0 violations,
because it had moved the neighbours. Against the held neighbours the check found 13 violations,
six of them shorts on M6 and M7, and warned of metal inside the trunk's double spacing at 26
places. The first short:

.. code-block:: text

   violation type: Short
   	srcs: net:clknet_leaf_2_clk net:net140113
   	bbox = (60.0320, 71.9250) - (60.0640, 73.0030) on Layer M7

The trunk pass now routes the faulted trunks in the held scratch session, on M6 and M7 as the
trunk reroute does. The same edit then left 0 violations, and the trunk's wire came to 1.48 um on
M5, 31.32 on M6 and 15.42 on M7 (before the edit: 1.72, 31.37 and 15.42).

Unrouted edit. To see the check session fail, it ran on a copy of release 1.4's DEF with the
bypass's connections but the old wires. It found an open on ``_05951_`` at the inverter's pin,
two dead ends of ``net132612``'s old wire and a short on M1, and stopped the stage with FLW-0966:

.. code-block:: text

   [INFO FLW-0965] Metal ECO check: 0 antenna violations, 3 wiring faults, 2 DRC violations.
   violation type: Short
   	srcs: net:_05951_ net:net132612
   	bbox = (225.1980, 98.8540) - (225.2160, 98.8760) on Layer M1

Not checked
===========

- ASAP7's LEFs have no antenna rules, so the antenna count is 0 by construction.
- The timing above is the router's, not sign-off's, and the trial configuration
  (``signoff/margam_te_metal_trial.toml``) was validated only, not run.
- In the first make call the start DEF was a prerequisite, and so a target of the layout flow,
  which then ran whole in the build folder and rebuilt release 1.4's ``final.def`` byte for byte.
  The stage now takes its start by content only.
