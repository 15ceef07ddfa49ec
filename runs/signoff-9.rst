=========
signoff-9
=========

Release 1.6's sign-off with ``--record`` under both configurations: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``4adb977`` with ``build`` an empty link and an empty
HOME. The flow rebuilt mend-layout-11's layout byte for byte (``final.def`` sha256 ``c003cdf4``).
The command wrote 16 rows of ``runs/signoff.csv`` for each configuration, in place of release
1.5's. A ``make ci`` in another clean clone (``09b2484``, documents apart the same tree) ran beside
it and passed, 5 steps in 1,567 s.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 1479 s
   PASS  clocks       20 of 20 items passed, 1960 s
   PASS  bench        16 of 16 items passed, 2962 s
   PASS  coverage     3 of 3 items passed, 3120 s
   PASS  gatesim      24 of 24 items passed, 3261 s
   PASS  drc          3 of 3 items passed, 3278 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
           note: 67212 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3383 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 3485 s
   drop/VDD 1.4794 % (at most 2.5), 10.4 mV at u_step.u_state_ram_odd.u_macro (141.178, 118.464)
   drop/VSS 1.6867 % (at most 2.5), 11.8 mV at u_step.u_state_ram_even.u_macro (122.818, 118.08)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margam_te_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 3293 s      (margam_te)
           all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   SIGNOFF PASS margam_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN CHECK PASS   (1554 shift cycles, 9654 scan flops, 16 chains)
   X CHECK PASS      (final and synthesized netlists)
   VT CHECK PASS     (SLVT 8.18%)
   make signoff exit 0 after 7373 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (signoff-8)
     - release 1.6 (signoff-9)
   * - die, starting utilization
     - 274.86 x 137.43 um (37,774 um2), 52.98%; 53.41% with the spares
     - same die, 52.92%; 53.36% with the spares
   * - setup, SS_aged
     - +0.057 ns (``u_rsp.read_pointer_q`` to ``u_rsp.buffer_ready_q``)
     - +0.063 ns (``mem_rsp_tag[6]`` to ``u_rsp.shadow_seen_q[1]``)
   * - hold, SS / FF
     - +0.041 / +0.0150 ns
     - +0.038 / +0.0136 ns (``host_cmd_key[27]`` to the command skid's spare entry at FF)
   * - shift setup / hold
     - +5.61 / +0.0150 ns
     - +5.67 / +0.0136 ns
   * - placed cells, cell area
     - 60,477 (1,212 spares, 386 hold cells), 9,294.7 um2
     - 70,519 (1,212 spares, 143 hold cells), 9,598.3 um2
   * - synthesized cells (sign-off's count)
     - 41,071
     - 40,825
   * - global route, over capacity
     - 21 edges, 1.9% of the die above 100%
     - 12 edges, 1.5% of the die above 100%
   * - DRC (detailed route; deck)
     - 0; 0 judged, 70,184 stock markers in 16 rules on 79 of 392 windows
     - 0; 0 judged, 67,212 stock markers in 15 rules on 79 of 392 windows; seeds 13 and 21 pass
       too (62,569 and 64,144 stock markers)
   * - power in the workload run (estimate)
     - 85.62 mW (macros 65.64, clock 4.21, sequential 7.65, combinational 8.12, leakage 1.40)
     - 85.36 mW (macros 65.65, clock 4.14, sequential 7.59, combinational 7.97, leakage 1.40)
   * - IR drop VDD / VSS (estimate)
     - 1.48% / 1.69%
     - 1.48% / 1.69%
   * - clock slew, port register skew (``clk``, ``ctl_clk``)
     - 22.5 ps; 10.8 ps, 6.6 ps
     - 22.8 ps; 18.0 ps, 2.3 ps
   * - clock pins in the tree
     - 9,768
     - 9,769 (``diverted_q``)
   * - workload, latencies
     - 499, 6, 7
     - 499, 6, 7
   * - coverage (lines, branches)
     - 99.8%, 98.7%
     - 99.8% (814 of 816), 98.7% (382 of 387)
   * - mutants (all, control), by the design's own bench
     - 30 of 30 (2 proved equivalent), 20 of 20 (1) under the 1 GHz grade; 29 of 30 under the
       mission's limits
     - 30 of 30 (2 proved equivalent), 20 of 20 (1) under the 1 GHz grade; 30 of 30 (2 proved equivalent), 20 of 20 (1) under the mission's limits
   * - SLVT share
     - 8.26%
     - 8.18%

The bench has 16 runs in the design and 16 in the extra bench, with the four new runs of this
release (core_reset_edge, ctl_reset_edge, timeout_zero_straight, timeout_divert_start), and its
reset checks judge the ports from edge 4. Coverage and the mutant draw read the same as release
1.5's. Under the mission's limits the proof that mutant 26 is equivalent ended within its CPU
limit this time, so both configurations read 30 of 30 (run mutants-1 explains why no run can
catch it). Every other figure is equal under both configurations.

The layout holds 10,042 more cells than release 1.5's, the buffers of the placement stage's setup
repair (runs/mend-layout.rst), for 303.6 um2 more cell area. Power fell by 0.26 mW and the drop did
not move, which we did not trace further; the drop's worst points are the register files, as
before. Port register skew on ``clk`` rose from 10.8 to 18.0 ps (limit 50) with the new tree, and the
hold stage added 143 delay cells against 386.

The own checks passed on the final netlist after both configurations: scan shift through all 16
chains (1,554 shift cycles, 9,654 scan flops, ``diverted_q`` among them; the 101 spare flops are in
no chain and tied), four-state after reset on the final and synthesized netlists, SLVT 8.18%
(5,765 of 70,519 cells). From the clean clone to the end took 7,373 s: views and the flow about 9
minutes, then about 60 and 55 minutes for the configurations one after the other, beside
``make ci`` and two DRC draws, and the own checks.

Three DRC draws have judged release 1.6's layout: the default draw of this run and seeds 13 and 21
(``signoff run signoff/margam_te_1ghz.toml --only drc --seed N``, each with its own folder, on the
same layout in the main work tree). On release 1.5's layout, on the same die, these seeds' draws
took windows over the register files' stacks. No judged marker was found.
