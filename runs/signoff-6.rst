=========
signoff-6
=========

Release 1.3's sign-off with ``--record`` under both configurations: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``398d1a9`` with ``build`` an empty link, after that
clone's ``make ci`` (run release-1.3). The flow rebuilt trial-1ghz-2's layout byte for byte
(``final.def`` sha256 ``9ceec099``). The command wrote 16 rows of ``runs/signoff.csv`` for each
configuration: ``margam_te_1ghz`` anew, and ``margam_te`` in place of release 1.2's.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 189 s
   PASS  clocks       20 of 20 items passed, 809 s
   PASS  bench        16 of 16 items passed, 1681 s
   PASS  coverage     3 of 3 items passed, 2548 s
   PASS  drc          3 of 3 items passed, 2659 s
   PASS  mutants      2 of 2 items passed, 2837 s
   PASS  power        4 of 4 items passed, 2874 s
   PASS  ir           2 of 2 items passed, 2948 s
   PASS  gatesim      24 of 24 items passed, 2949 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margam_te_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS margam_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-4, 1.111 ns)
     - release 1.3 (signoff-6, 1.000 ns)
   * - setup, SS_aged
     - +0.043 ns (``host_cmd_valid`` to the command skid)
     - +0.049 ns (``host_cmd_key[28]`` to the command skid's output entry)
   * - hold, SS / FF
     - +0.029 / +0.0075 ns
     - +0.035 / +0.0003 ns (``host_cmd_list[0]`` to the command skid's spare entry at FF)
   * - shift setup / hold
     - +5.70 / +0.0075 ns
     - +5.68 / +0.0003 ns
   * - placed cells, cell area
     - 59,310, 9,201.7 um2
     - 59,346, 9,092.2 um2
   * - synthesized cells (sign-off's count)
     - 40,722
     - 41,071
   * - power in the workload run (estimate)
     - 79.13 mW (macros 62.43, clock 3.60, sequential 6.45, combinational 6.66, leakage 1.39)
     - 85.42 mW (macros 65.65, clock 4.01, sequential 7.54, combinational 8.22, leakage 1.41)
   * - IR drop VDD / VSS, clock slew, port register skew
     - 2.34% / 1.76%, 22.7 ps, 29 ps
     - 1.90% / 1.31%, 29.4 ps, 15.5 ps
   * - workload, latencies
     - 499, 6, 7
     - 499, 6, 7
   * - coverage (lines, branches)
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - mutants (all, control)
     - 96.7% (29 of 30), 100% (20 of 20)
     - 100% (30 of 30, 2 proved equivalent), 100% (20 of 20, 1 proved equivalent)
   * - SLVT share
     - 7.59%
     - 9.10%

The mutants are drawn from the RTL, so the handshake fix gave another draw, in which every
mutant was caught or proved equivalent. DRC ran on 76 of the die's 378 windows, with 63,708
markers in 14 rule classes that stock blocks break too. SRAM paths and macro power are
estimates. Under the mission's limits every figure equals the 1 GHz grade's, since both
configurations time the same layout with the same constraints, and the 1.000 ns clock lies within
their longest period of 1.111 ns. The own checks passed on the final netlist after both: scan
shift through all 16 chains (1,554 shift cycles, 9,653 scan flops), four-state after reset on the
final and synthesized netlists, SLVT 9.10%. The whole command took 98 minutes, the two
configurations one after the other.
