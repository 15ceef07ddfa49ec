====
Runs
====

One row for each flow run that reached a stage worth keeping. Up to place-3, slacks are at
SS_aged with the functional constraints, ideal clocks and wires estimated from placement, and
hold is not judged before the clock tree. Area is the standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - place-1
     - RTL before ``ccac2ed``, 8 windows
     - detailed placement
     - 68,687
     - -0.139
     - -0.618
     - not run
     - 0.0996 (placement)
     - not run
     - 8,839
   * - place-2
     - RTL before ``ccac2ed``, 8 windows
     - detailed placement
     - 66,528
     - 0.000 (+0.054)
     - 0.000
     - not run
     - 0.0996 (placement)
     - not run
     - 8,738
   * - place-3
     - ``3da1b41``, 4 windows
     - detailed placement
     - 64,645
     - 0.000 (+0.055)
     - 0.000
     - not run
     - 0.0990 (placement)
     - not run
     - 8,496

   * - route-1
     - RTL before ``b44c31a``, 4 windows
     - final (GDS); sign-off slack and electrical
     - 68,640
     - +0.048 (sign-off)
     - 0.000
     - +0.013 (FF)
     - 43 tracks (global route)
     - 0
     - 9,037
   * - release-1
     - ``e950f7a``, 4 windows
     - final (GDS); whole sign-off
     - 68,791
     - +0.051 (sign-off)
     - 0.000
     - +0.014 (FF)
     - 37 tracks (global route)
     - 0
     - 9,107
   * - signoff-2
     - ``206d414``, 4 windows, clean checkout
     - final (GDS); whole sign-off, SIGNOFF PASS
     - 70,027
     - +0.039 (sign-off)
     - 0.000
     - +0.013 (FF)
     - 7 tracks (global route)
     - 0
     - 9,235
   * - signoff-3
     - ``8ee82c8`` (layout of ``b63ff9f``), clean checkout
     - final (GDS); whole sign-off, SIGNOFF PASS
     - 55,672
     - +0.045 (sign-off)
     - 0.000
     - +0.013 (FF)
     - 21 edges (global route)
     - 0
     - 8,559
   * - release-1.1
     - ``dd1f91f``, clean clone, README commands
     - final (GDS); whole sign-off with ``--release``, SIGNOFF PASS
     - 55,672
     - +0.045 (sign-off)
     - 0.000
     - +0.013 (FF)
     - 21 edges (global route)
     - 0
     - 8,559
   * - eco-1
     - ``99c7e76``, read time-out ECO on the build of ``dd1f91f``
     - repair at global route; stopped, the new logic does not fit the frozen layout
     - 55,672 start + 8,288 new + repair
     - -2.150 (estimate)
     - not read
     - -0.360 (FF, estimate)
     - 29% of the die over capacity
     - not run
     - not read
   * - eco-full
     - ``99c7e76`` patched RTL through the whole 1.1 flow (a trial, not the ECO)
     - final (GDS), flow's figures only
     - 73,564
     - +0.055 (flow)
     - 0.000
     - +0.012 (FF, flow)
     - 3 edges (global route)
     - 0 (detailed route)
     - 9,841
   * - eco-2
     - ``5492b6b`` swept time-out, ECO on the build of ``f8d0064``
     - repair at global route; stopped, misses the ECO's bars
     - 55,672 start + 5,554 new + 4,631 repair
     - -1.337 (estimate)
     - not read
     - -0.009 (FF, estimate)
     - 4.0% of the die over capacity (1.1: 2.3%)
     - not run
     - not read
   * - eco-3
     - ``e538000``, eco-2 with timing-driven spread and footprint-kept resizing
     - repair at global route; stopped, worse than eco-2
     - 55,672 start + 5,476 new + 9,020 repair
     - -2.161 (estimate)
     - not read
     - -0.080 (FF, estimate)
     - 17.5% of the die over capacity
     - not run
     - not read
   * - signoff-4
     - ``09aff9a``, release 1.2 laid out anew through the release 1.1 flow
     - sign-off, SIGNOFF PASS
     - 59,310
     - +0.043
     - 0.000
     - +0.0075 (FF)
     - 24 edges (global route), 1.2% of the die above capacity
     - 0 (detailed route)
     - 9,201.7
   * - signoff-5
     - ``79b3fc7``, release 1.2 merged into the main line
     - sign-off, SIGNOFF PASS, equal to signoff-4
     - 59,310
     - +0.043
     - 0.000
     - +0.0075 (FF)
     - 24 edges (global route), 1.2% of the die above capacity
     - 0 (detailed route)
     - 9,201.7
   * - census-1ghz
     - signoff-5's layout timed at 1.000 ns
     - timing only
     - 59,310
     - -0.068
     - -2.277
     - +0.0075 (FF)
     - as signoff-5
     - as signoff-5
     - 9,201.7
   * - trial-1ghz-1
     - ``07e06b5`` (handshake fix), 1 GHz constraints
     - GDS; slack, electrical, power, IR
     - 59,160
     - +0.041
     - 0.000
     - +0.0100 (FF)
     - 42 edges (global route), 2.0% of the die above capacity
     - 0 (detailed route)
     - 9,069.7
   * - trial-1ghz-2
     - ``398d1a9`` (register file grid), release 1.3's layout
     - GDS; slack, electrical, power, IR
     - 59,346
     - +0.049
     - 0.000
     - +0.0003 (FF)
     - 28 edges (global route), 2.0% of the die above capacity
     - 0 (detailed route)
     - 9,092.2
   * - signoff-6
     - ``398d1a9``, release 1.3 from a clean clone
     - sign-off, SIGNOFF PASS under both configurations
     - 59,346
     - +0.049
     - 0.000
     - +0.0003 (FF)
     - 28 edges (global route), 2.0% of the die above capacity
     - 0 (detailed route)
     - 9,092.2
   * - trial-53-1
     - ``20023e1``, the outline at 53% (52.98%)
     - GDS; slack, electrical
     - 59,456
     - +0.066
     - 0.000
     - +0.0046 (FF)
     - 7 edges (global route), 2.2% of the die above capacity
     - 0 (detailed route)
     - 9,088.0
   * - trial-53-2
     - ``2bf24a4`` (hold stage on the routed database), release 1.4's layout
     - GDS; slack, electrical, power, IR
     - 59,860
     - +0.066
     - 0.000
     - +0.0127 (FF)
     - 7 edges (global route), 2.2% of the die above capacity
     - 0 (detailed route, hold stage)
     - 9,111.6
   * - signoff-7
     - ``f329d3b`` (layout of ``2bf24a4``), release 1.4 from a clean clone
     - sign-off, SIGNOFF PASS under both configurations
     - 59,860
     - +0.066
     - 0.000
     - +0.0127 (FF)
     - 7 edges (global route), 2.2% of the die above capacity
     - 0 (detailed route)
     - 9,111.6
   * - release-1.4
     - ``3abd552``, release commit, from a clean clone
     - sign-off with the release bars, SIGNOFF PASS under both configurations; CI; hand-off
     - 59,860
     - +0.066
     - 0.000
     - +0.0127 (FF)
     - as signoff-7
     - 0 (detailed route)
     - 9,111.6
   * - trial-spares-1
     - ``3792e17`` (spare stage), release 1.4's flow otherwise
     - GDS; slack, electrical, clocks, constrained, structure
     - 60,907
     - +0.051
     - 0.000
     - +0.0167 (FF)
     - 48 edges (global route), 2.0% of the die above capacity
     - 0 (detailed route)
     - 9,354.9
   * - trial-spares-2
     - ``229f242`` (setup margin 60 ps); DRC seed 13 fails on the register files' stacks
     - GDS; slack, electrical
     - 60,806
     - +0.072
     - 0.000
     - +0.0164 (FF)
     - 26 edges (global route), 2.0% of the die above capacity
     - 0 (detailed route, hold stage)
     - 9,354.4
   * - trial-spares-3
     - ``91ab63d`` (register files' stacks 5 cuts)
     - GDS; slack, electrical, DRC seed 13
     - 60,857
     - +0.036
     - 0.000
     - +0.0142 (FF)
     - 22 edges (global route)
     - 0 (detailed route); deck seed 13: 50 markers of M5.W.3; electrical: 8 pins over
     - 9,259.7
   * - trial-spares-4
     - ``d58a040`` (4 cuts, the hold stage's slew repair), release 1.5's layout
     - GDS; slack, electrical, DRC seeds 13, 21, 22
     - 60,477
     - +0.057
     - 0.000
     - +0.0150 (FF)
     - 21 edges (global route), 1.9% of the die above capacity
     - 0 (detailed route, hold stage)
     - 9,294.7
   * - signoff-8
     - ``d58a040``, release 1.5 from a clean clone
     - sign-off, SIGNOFF PASS under both configurations with ``--record``
     - 60,477
     - +0.057
     - 0.000
     - +0.0150 (FF)
     - 21 edges (global route), 1.9% of the die above capacity
     - 0 (detailed route); deck: 0 judged on 79 of 392 windows
     - 9,294.7
   * - handoff-4
     - ``9ea05db``, release 1.4's layout handed off again
     - hand-off set and read-back, HANDOFF CHECK PASSED
     - 59,860
     - +0.066 (read-back)
     - 0.000
     - +0.0127 (FF, read-back)
     - as signoff-7
     - 0 (detailed route)
     - 9,111.6
   * - handoff-5
     - ``fa19610``, trial-spares-2's layout, superseded before release
     - hand-off set and read-back, HANDOFF CHECK PASSED
     - 60,806
     - +0.072 (read-back)
     - 0.000
     - +0.0164 (FF, read-back)
     - 26 edges (global route), 2.0% of the die above capacity
     - 0 (detailed route)
     - 9,354.4
   * - handoff-6
     - ``c034df0``, release 1.5's layout (trial-spares-4)
     - hand-off set and read-back, HANDOFF CHECK PASSED
     - 60,477
     - +0.057 (read-back)
     - 0.000
     - +0.0150 (FF, read-back)
     - 21 edges (global route), 1.9% of the die above capacity
     - 0 (detailed route)
     - 9,294.7
   * - mend-layout-2
     - ``33ef6ac``, release 1.6's RTL, release 1.5's flow
     - GDS; slack, electrical FAIL (15 pins over the slew limit)
     - 71,975
     - +0.065
     - 0.000
     - +0.0173 (FF)
     - 12 edges (global route), 1.9% of the die above capacity
     - 0 (detailed route, hold stage)
     - 9,718.9
   * - mend-layout-11
     - ``97926f4``, channel density, delay cells at their pins, slew stage after the hold stage
     - GDS; slack, electrical, and the layout groups of sign-off (layout-11)
     - 70,519
     - +0.063
     - 0.000
     - +0.0135 (FF)
     - 12 edges (global route), 1.5% of the die above capacity
     - 0 (detailed route, hold and slew stages); deck: 0 judged on 79 of 392 windows
     - 9,598.3
   * - handoff-7
     - ``45f97d1``, release 1.6's layout (mend-layout-11)
     - hand-off set and read-back, HANDOFF CHECK FAILED (models)
     - 70,519
     - +0.063 (read-back)
     - 0.000
     - +0.0135 (FF, read-back)
     - 12 edges (global route), 1.5% of the die above capacity
     - 0 (detailed route)
     - 9,598.3
   * - signoff-9
     - ``4adb977``, release 1.6 from a clean clone
     - sign-off, SIGNOFF PASS under both configurations with ``--record``
     - 70,519
     - +0.063
     - 0.000
     - +0.0136 (FF)
     - 12 edges (global route), 1.5% of the die above capacity
     - 0 (detailed route); deck: 0 judged on 79 of 392 windows, seeds 13 and 21 too
     - 9,598.3

From route-1 on, slacks are sign-off's, with propagated clocks and extracted parasitics, and
hold is the worst over SS and FF. Overflow after global routing is in tracks over the adjusted
capacity; detailed routing closed it in every run.

Records:

- ``place-1.rst``: slew repair before legalization left the node mux path short.
- ``place-3.rst``: window count and the size of the design.
- ``floorplan-channels.rst``: width of the staging pin channels and where the odd state
  register file stands.
- ``reset-crossing.rst``: the reset bypass and the crossings check.
- ``route-1.rst``: clock trees, pin access, trunk width, scan-enable slew and overflow.
- ``signoff-1.rst``: the first whole sign-off, with its report lines and figures.
- ``signoff-2.rst``: the closing run after the closure fixes, its failed first attempt (macro
  clock slew) and the losses against signoff-1.
- ``handoff-1.rst``: the hand-off set from the layout of signoff-2, its read-back check and its
  timing reports.
- ``release-1.0.rst``: the release sign-off on the build of signoff-2.
- ``area-1.rst``: where the layout's added cells went, the fixes and the trial layouts that
  judged them.
- ``signoff-3.rst``: the closing run of the area recovery, against signoff-2.
- ``release-1.1.rst``: the release run from a clean clone with the README's commands, and the
  DRC rule class that signoff-3 added to the list.
- ``handoff-2.rst``: the release hand-off, its two model misses, their cause in the router's
  model writer, and the trial of OpenROAD's writer.
- ``eco-1.rst``: the read time-out as an ECO on the release 1.1 routed database, why it does not
  fit the frozen layout, and the whole-flow trial of the patched RTL.
- ``eco-signoff-1.rst``: the release 1.2 configuration on the patched RTL with no ECO layout:
  the function checks pass, the layout checks are open.
- ``eco-2.rst``: the swept time-out as an ECO (eco-2, and eco-3 from its paths): both miss the
  bars at global route, so release 1.2 is laid out anew.
- ``signoff-4.rst``: release 1.2's sign-off with ``--record``, against release 1.1's signoff-3.
- ``release-1.2.rst``: the release run of release 1.2 from a clean clone, its verdict lines and
  times.
- ``signoff-5.rst``: release 1.2's sign-off on the merged main line, equal to signoff-4.
- ``census-1ghz.rst``: release 1.2's routed layout at 1.000 ns, its failing endpoints by class
  and their causes.
- ``trial-1ghz.rst``: the first two 1 GHz layouts, the handshake fix and the register files'
  grid.
- ``signoff-6.rst``: release 1.3's sign-off with ``--record`` under the 1 GHz grade and the
  mission's limits, against release 1.2's signoff-4.
- ``release-1.3.rst``: the release run of release 1.3 from a clean clone, its commands, verdicts
  and times.
- ``trial-53.rst``: the outline at 53% (outline-1, the floorplan check on the new and old dies),
  its first layout and the hold stage, by class against release 1.3.
- ``handoff-3.rst``: the hand-off set of the release 1.4 layout and its read-back.
- ``signoff-7.rst``: release 1.4's sign-off with ``--record`` under both configurations, against
  release 1.3's signoff-6.
- ``mutants-1.rst``: the mutant check as the release bars judge it, under both configurations,
  and why survivor 26 (the step's mapping of a retry limit of 0) changes no output.
- ``release-1.4.rst``: the release run of release 1.4 on its release commit, its commands,
  verdicts and times.
- ``trial-spares.rst``: the first spare layouts against release 1.4, by class, and the 60 ps setup
  margin that restores setup.
- ``metal-eco-1.rst``: the metal-only stage's first runs, two development edits on release 1.4
  and the trial edit on the spare-stage layout, with the trunk reroute that moved neighbours.
- ``signoff-8.rst``: release 1.5's sign-off with ``--record`` under both configurations, against
  release 1.4's signoff-7.
- ``metal-trial-1.rst``: the metal-only stage's trial edit on release 1.5's layout, the checks that
  ran on it, and what is still to run.
- ``handoff-4.rst``: release 1.4's layout handed off again with sign-off's extraction and reading
  of the clock gates, the cause of the clock ports' negative slack in ``shift`` and the router's
  extra wire capacitance.
- ``handoff-5.rst``: the hand-off set of trial-spares-2's layout, made as release 1.5's before
  that layout was superseded, its read-back against handoff-4 (spare outputs among the drivers
  without a load, the new tree's reference registers) and its SPEF comparison.
- ``handoff-6.rst``: release 1.5's hand-off set on trial-spares-4's layout, its read-back against
  handoff-4 and handoff-5 (hold buffers, the full adders that the setup repair rebuilt, the open
  carry), reference registers and worst slacks against sign-off's slack run, and its SPEF
  comparison.
- ``signoff-9.rst``: release 1.6's sign-off with ``--record`` under both configurations, against
  release 1.5's signoff-8.
- ``mend-layout.rst``: release 1.6's layouts, the slew misses in the register unit's channel
  between the south towers, the density fix, and the placement repair behind the added cells.
- ``handoff-7.rst``: release 1.6's hand-off set on mend-layout-11's layout, its read-back against
  handoff-6, reference registers and worst slacks against sign-off's slack run, its SPEF comparison,
  and the model read-back that fails at three AXI inputs, traced to the router's model writer.
