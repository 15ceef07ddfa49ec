===========================================
release-1.2: the release run of release 1.2
===========================================

We ran the README's commands in a clean clone in ``/work/rel12`` with ``build/`` an empty link
to a folder under ``/var/cache``, on 8 threads. ``make ci`` ran at ``1d26b0c``, beside the
signoff-4 run. The clone was then moved on to ``9d2be9a`` (the hand-off read-back fix and the ECO
configuration's own checks in ``make signoff``) before ``make signoff`` started, and to
``5010297`` (signoff-4's record rows, README and run records only) while release 1.1's part ran,
so that release 1.2's record check had its rows. The build folder was not emptied between them.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make ci``
     - 4 passed, 0 failed
     - 2,278 s (beside signoff-4)
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS on release 1.1 (29 passed) and release 1.2 (29 passed, record 18 of 18); own checks passed on both; ECO configuration PARTIAL, frozen open (pending)
     - 5,966 s
   * - ``make handoff handoff-check``
     - HANDOFF CHECK PASSED, every part (release 1.2 layout)
     - 808 s, beside the sign-off of release 1.2

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN CHECK PASS
   X CHECK PASS
   X CHECK PASS
   VT CHECK PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 2390 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te_release_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN CHECK PASS
   X CHECK PASS
   X CHECK PASS
   VT CHECK PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   SIGNOFF PARTIAL margam_te_read_timeout (not signed off): 2 passed; open: frozen; not run: bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The hand-off check's summary:

.. code-block:: text

   gds: top margam_te, 268.920 x 134.460 um, 262 cells of the netlist present; without layout in the kit: fakeram7_64x256, fakeram_256x128, fakeregfile_128x64
   lef: size 268.92 x 134.46 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   spef: every net with a load annotated; 316 drivers without a load have no wire
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: none
   HANDOFF CHECK PASSED

Release 1.1's two shift model misses at ``mem_req_ready`` do not appear in release 1.2's
hand-off: its shift models read back within tolerance at every corner, with a least margin of
0.82 ps. The router's model writer is unchanged, so the cause of release 1.1's misses stands for
release 1.1 (run handoff-2); why the misses are gone in release 1.2's layout was not examined.
Not checked: the SRAM cells in the GDS are empty, and no chip-level route to the abstract's pins
was tried.
