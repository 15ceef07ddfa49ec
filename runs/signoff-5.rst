=========
signoff-5
=========

Release 1.2's sign-off on the merged main line, the starting point of release 1.3: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``79b3fc7`` with ``build`` an empty link. The flow
laid release 1.2 out from its own sources with the trunk reroute and the electrical repair as flow
stages, and gave the netlist and ``final.def`` of the release-1.2 run byte for byte (sha256
``d11b65a1`` and ``ab4a2be2``; the reroute found no trunk fault and the repair no net near the
limit on this layout). The command wrote the 16 rows of ``runs/signoff.csv`` for
``margam_te``, which equal signoff-4's.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2104 s
   PASS  coverage     3 of 3 items passed, 2704 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  mutants      2 of 2 items passed, 2880 s
   PASS  gatesim      24 of 24 items passed, 3378 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_hops_per_kcycle=499 bench_hop_latency_cycles=6 bench_start_latency_cycles=7
            synth_cells=40722 cell_area_um2=9201.7 power_mw=79.13 period_ns=1.111 setup_slack_ns=0.043394
   SIGNOFF PASS margam_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals signoff-4's (setup +0.043 ns at SS_aged, hold +0.0075 ns at FF, 59,310 cells,
79.13 mW, IR 2.34%, coverage 99.8% and 98.7%, mutants 29 of 30 and 20 of 20 with survivor 26 as
before), so the record's 2% holds with nothing to spare or lose. The own checks passed on the final netlist: scan shift through all 16 chains (SCAN CHECK PASS), four-state after reset on the final and synthesized netlists (X CHECK PASS twice), SLVT 7.59%.

The run took 67 minutes beside a CI run and two layout trials. The CI run on the same commit
(``make ci``, 47 minutes under that load) failed one step: the floorplan check holds the starting
utilization to 53%, and release 1.2's netlist starts at 55.43% on the die that release 1.1's
netlist sized. Release 1.2's CI had never placed its own netlist, so this went unseen. The check
now takes the frozen die and reports the utilization as unmet (README, Open items).
