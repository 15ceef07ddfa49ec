=========
signoff-7
=========

Release 1.4's sign-off with ``--record`` under both configurations: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``f329d3b`` (layout of ``2bf24a4``) with ``build`` an
empty link. The flow rebuilt trial-53-2's layout byte for byte (``final.def`` sha256
``a8bc2c11``). The command wrote 16 rows of ``runs/signoff.csv`` for each configuration, in
place of release 1.3's.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 234 s
   PASS  clocks       20 of 20 items passed, 2344 s
   PASS  bench        16 of 16 items passed, 3080 s
   PASS  coverage     3 of 3 items passed, 3247 s
   PASS  drc          3 of 3 items passed, 3396 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
           note: 70110 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3444 s
   PASS  mutants      2 of 2 items passed, 3515 s
   PASS  gatesim      24 of 24 items passed, 3652 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margam_te_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 3493 s      (margam_te)
           29 of 30 caught (1 others proved equivalent)
   SIGNOFF PASS margam_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-6)
     - release 1.4 (signoff-7)
   * - die, starting utilization
     - 268.92 x 134.46 um (36,159 um2), 55.40%
     - 274.86 x 137.43 um (37,774 um2), 52.98%
   * - setup, SS_aged
     - +0.049 ns (``host_cmd_key[28]`` to the command skid's output entry)
     - +0.066 ns (``u_rsp.buffer_q[0][64]`` to ``u_rsp.buffer_ready_q``)
   * - hold, SS / FF
     - +0.035 / +0.0003 ns
     - +0.032 / +0.0127 ns (``host_cmd_key[86]`` to the command skid's spare entry at FF)
   * - shift setup / hold
     - +5.68 / +0.0003 ns
     - +5.65 / +0.0127 ns
   * - placed cells, cell area
     - 59,346, 9,092.2 um2
     - 59,860, 9,111.6 um2
   * - synthesized cells (sign-off's count)
     - 41,071
     - 41,071
   * - global route, over capacity
     - 28 edges, 2.0% of the die above 100%
     - 7 edges, 2.2% of the die above 100%
   * - DRC (detailed route; deck)
     - 0; 0 judged, 63,708 stock markers in 14 rules on 76 of 378 windows
     - 0; 0 judged, 70,110 stock markers in 15 rules on 79 of 392 windows
   * - power in the workload run (estimate)
     - 85.42 mW (macros 65.65, clock 4.01, sequential 7.54, combinational 8.22, leakage 1.41)
     - 85.39 mW (macros 65.63, clock 4.03, sequential 7.55, combinational 8.18, leakage 1.40)
   * - IR drop VDD / VSS (estimate)
     - 1.90% / 1.31%
     - 1.40% / 1.49%
   * - clock slew, port register skew (``clk``, ``ctl_clk``)
     - 29.4 ps; 15.5 ps, 4.5 ps
     - 26.2 ps; 10.9 ps, 6.3 ps
   * - workload, latencies
     - 499, 6, 7
     - 499, 6, 7
   * - coverage (lines, branches)
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - mutants (all, control), with the extra bench
     - 30 of 30 (2 proved equivalent), 20 of 20 (1)
     - 30 of 30 (2 proved equivalent), 20 of 20 (1) under the 1 GHz grade; 29 of 30 (1 proved
       equivalent), 20 of 20 (1) under the mission's limits
   * - SLVT share
     - 9.10%
     - 9.16%

The RTL is release 1.3's, so synthesis, the bench, coverage and the mutant draw are unchanged.
The cost of the outline and the hold stage is 514 more placed cells (404 of them delay cells)
and 19.4 um2 more cell area on a die 4.5% larger, with power 0.03 mW and leakage 0.004 mW lower.
The VSS drop rose by 0.18 points as the register files moved away from the VSS supply points
(run trial-53). Under the mission's limits every figure equals the 1 GHz grade's but one: the same mutant draw
gave 29 of 30, since the command's proof that mutant 26 is equivalent ended within its CPU limit
under the 1 GHz grade and not under the mission's limits (run mutants-1 explains why no run can
catch it). From the clean clone to the second configuration's verdict took 124 minutes (flow 4 minutes,
then 61 and 58 minutes for the configurations one after the other, beside the mutant runs of
mutants-1 at first).

The own checks passed on the final netlist after both configurations: scan shift through all 16
chains (1,554 shift cycles, 9,653 scan flops), four-state after reset on the final and
synthesized netlists, SLVT 9.16% (5,481 of 59,860 cells). The run took 133 minutes in all.
