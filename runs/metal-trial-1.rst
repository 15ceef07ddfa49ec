==============
metal-trial-1
==============

The metal-only stage on a copy of release 1.5's routed and filled layout (trial-spares-4,
``final.def`` sha256 ``2fc2c1ef``) with a function-neutral edit, in the main line's build at
``a313a07``. This is a trial, not a release. The whole sign-off of the edited layout under
``signoff/margam_te_metal_trial.toml`` has not been run yet; the checks below ran on their own.

Edit
====

``make eco-trial-edits`` timed every input pin within 5 um of a cluster's inverter pair (setup at
``SS_aged`` through the pin and through its net's driver, hold at FF, extracted wires) and chose
the nearest pin over 100 ps of setup and 30 ps of hold:

.. code-block:: text

   spare_trial: 18219 of 27297 pins fit; _61114_/A on _29130_, 0.27 um from cluster c019, setup 427.5 ps (net 297.6 ps), hold 102.7 ps

The edit list takes both inverters of cluster c019 (control band) off their tie and puts them in
series ahead of ``_61114_/A``: ``_29130_`` to ``spare_c019_inv_0``, a new net to
``spare_c019_inv_1``, and a second new net to the load pin.

Stage
=====

``make eco ECO=build/eco/spare_trial.eco THREADS=4`` took about 30 s of sessions:

.. code-block:: text

   metal_eco: 10 edits, 4 nets to route: spare_c019_lo _29130_ eco_trial_mid eco_trial_out
   route session: 4057 ms
   route: [INFO FLW-0958] Metal ECO: 62182 nets held as special nets, 1304977 shapes.
   route: 0 violations left by the detailed route
   splice: 3440 ms
   compare: 3983 ms
   nets rerouted 4: _29130_ spare_c019_lo eco_trial_mid eco_trial_out
   nets unchanged 62182 of 62184 in the start, byte-identical
   trunk faults: 0 nets
   clock_layers: no trunk wire below M5
   final: [INFO FLW-0965] Metal ECO check: 0 antenna violations, 0 wiring faults, 0 DRC violations.
   check session: 1392 ms
   GDS merge: 8230 ms

No trunk moved, so no trunk pass ran.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off ``--only frozen,slack,electrical,equiv,routing`` under the trial's configuration
     - all five pass; frozen: base layers, pins, pin order and outline 0 changes, 0 cells added,
       removed, resized or moved, 4 nets rerouted; setup +56.65 ps, hold +14.96 ps (as on the
       start layout); electrical 17 of 17; routing 6 of 6
   * - CI's equivalence of the edited netlist against the RTL
     - EQUIVALENT
   * - own checks on the edited netlist (``make own-checks`` with the trial's netlist and DEF)
     - scan shift through all 16 chains, four-state after reset and SLVT 8.26% pass (5 min 46 s)
   * - spare report on the edited layout
     - 4 faults, exactly the two used inverters' inputs and outputs, as a used spare must read

Not run yet: the whole sign-off of the edited layout (function, layout, decks and timing groups
together), and with it the DRC seeds whose draws take the edited windows (the edit lies within
about 3 um of cluster c019's cells at (160.7, 116.9) um).
