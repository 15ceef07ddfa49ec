=========
signoff-4
=========

Release 1.2's sign-off with ``--record`` (``signoff run signoff/margam_te_release_1_2.toml
--record``), on the layout of ``make release-1.2-final`` at ``09aff9a``: the patched synthesis
through the release 1.1 flow, the trunk reroute and the electrical repair on the routed database.
It wrote the configuration's 16 rows of ``runs/signoff.csv``. The run shared the machine with a
CI run and the hand-off, so its 3,889 s say little about its time alone.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 248 s
   PASS  electrical   17 of 17 items passed, 240 s
   PASS  bench        16 of 16 items passed, 1750 s
   PASS  coverage     3 of 3 items passed, 2206 s
   PASS  gatesim      24 of 24 items passed, 3538 s
   PASS  drc          3 of 3 items passed, 3560 s
   PASS  ir           2 of 2 items passed, 3746 s
   PASS  mutants      2 of 2 items passed, 3889 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margam_te_release_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-3)
     - release 1.2 (signoff-4)
   * - setup, SS_aged
     - +0.045 ns
     - +0.043 ns (``host_cmd_valid`` to the command skid)
   * - hold, SS / FF
     - +0.032 / +0.013 ns
     - +0.029 / +0.0075 ns (``host_cmd_key[40]`` to the command skid at FF)
   * - shift setup / hold
     - +5.66 / +0.013 ns
     - +5.70 / +0.0075 ns
   * - placed cells, cell area
     - 55,672, 8,559.1 um2
     - 59,310, 9,201.7 um2
   * - synthesized cells (sign-off's count)
     - 38,325
     - 40,722
   * - power in the workload run (estimate)
     - 78.28 mW
     - 79.13 mW (macros 62.43, clock 3.60, sequential 6.45, combinational 6.66, leakage 1.39)
   * - IR drop, clock slew, skew
     - 2.34%, 23.5 ps
     - 2.34%, 22.7 ps, 29 ps
   * - workload, latencies
     - 499, 6, 7
     - 499, 6, 7
   * - coverage (lines, branches)
     - 99.7%, 98.6%
     - 99.8%, 98.7%
   * - mutants (all, control)
     - 100%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)

The one surviving mutant (26) inverts bit 0 of RETRY_LIMIT in the step's ``cfg_retry_limit ==
0`` test, which maps a limit of 0 to 1. With the mutant a limit of 0 stays 0, and the test
``retry_next >= limit`` then ends the lookup at its first failed check, as a limit of 1 does, so
the mutant changes no behaviour (release 1.1 drew the same point as mutant 29, judged equivalent).
The command's own equivalence proof did not settle it, so it stays listed as a survivor. DRC ran on 76 of the die's 378 windows, with 65,042 markers in the rule classes that
stock blocks break too; SRAM paths and macro power are estimates.

The own checks passed on the final netlist before the run (``make own-checks`` with the release
1.2 layout): scan shift through all 16 chains, four-state after reset on the final and the
synthesized netlists, SLVT 7.59% (1.1: 7.05%).
