====================================
signoff-1: the first whole sign-off
====================================

The whole sign-off ran on the routed layout of ``e950f7a`` (``make final``, run release-1), in
both modes at SS_aged, SS, TT and FF. Every check passed. The verdict was FAIL only because
``runs/signoff.csv`` had no row yet; the run with ``--record`` that followed wrote it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  parasitics   4 of 4 items passed, 156 s
   PASS  electrical   17 of 17 items passed, 159 s
   PASS  slack        48 of 48 items passed, 161 s
   PASS  corners      20 of 20 items passed, 164 s
   PASS  crossings    4 of 4 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 195 s
   PASS  bench        13 of 13 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  rtl          7 of 7 items passed, 497 s
   PASS  power        4 of 4 items passed, 501 s
   PASS  macros       15 of 15 items passed, 515 s
   PASS  gatesim      18 of 18 items passed, 517 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  exceptions   3 of 3 items passed, 598 s
   PASS  clocks       20 of 20 items passed, 598 s
   PASS  constrained  19 of 19 items passed, 598 s
   PASS  sdc          23 of 23 items passed, 599 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL margam_te (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (SS_aged / SS / TT / FF)
     - +0.051 / +0.077 / +0.213 / +0.282 ns
   * - hold slack, func (SS_aged / SS / TT / FF)
     - +0.046 / +0.043 / +0.026 / +0.014 ns
   * - setup slack, shift (SS_aged)
     - +5.68 ns
   * - clock latency, skew, slew at TT
     - 0.383 ns, 31.6 ps, 23.1 ps
   * - port skew
     - 17.3 ps
   * - static IR drop
     - 1.82% (12.8 mV)
   * - power (workload run)
     - 77.2 mW, of which 62.5 mW the SRAMs' stated powers
   * - cells after synthesis, placed
     - 36,257, 68,791
   * - core, die
     - 262.44 x 131.22 um, 266.76 x 135.54 um
   * - router violations, DRC markers beyond a stock block
     - 0, 0
   * - coverage, lines and branches
     - 99.7%, 98.6%
   * - mutants, all and control
     - 100%, 100%

Notes from the run: paths through the SRAMs rest on their typical-only views and are estimates;
ASAP7 has no LVS deck, so the check traced the GDS's metal and vias to the cells' pins and the
fakeram macros are black boxes taken as their LEF pins; ASAP7 has no antenna rules.
