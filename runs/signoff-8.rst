=========
signoff-8
=========

Release 1.5's sign-off with ``--record`` under both configurations: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``d58a040`` with ``build`` an empty link and an empty
HOME. The flow rebuilt trial-spares-4's layout byte for byte (``final.def`` sha256
``2fc2c1ef``). The command wrote 16 rows of ``runs/signoff.csv`` for each configuration, in place
of release 1.4's.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 1795 s
   PASS  clocks       20 of 20 items passed, 1866 s
   PASS  bench        16 of 16 items passed, 2372 s
   PASS  gatesim      24 of 24 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 2439 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
           note: 70184 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2567 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 3054 s
   drop/VDD 1.479 % (at most 2.5), 10.4 mV at u_step.u_state_ram_odd.u_macro (141.178, 118.464)
   drop/VSS 1.6864 % (at most 2.5), 11.8 mV at u_step.u_state_ram_even.u_macro (122.818, 118.08)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margam_te_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2974 s      (margam_te)
           all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           note: survivor 26 (all): rtl/margam_step.sv:385: u_regs.cfg_retry_limit[0] inverted in 'cfg_retry_limit == 3'd0'
   SIGNOFF PASS margam_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-7)
     - release 1.5 (signoff-8)
   * - die, starting utilization
     - 274.86 x 137.43 um (37,774 um2), 52.98%
     - same die, 52.98%; 53.41% with the spares' 157.6 um2
   * - setup, SS_aged
     - +0.066 ns (``u_rsp.buffer_q[0][64]`` to ``u_rsp.buffer_ready_q``)
     - +0.057 ns (``u_rsp.read_pointer_q`` to ``u_rsp.buffer_ready_q``)
   * - hold, SS / FF
     - +0.032 / +0.0127 ns
     - +0.041 / +0.0150 ns (``host_cmd_key[74]`` to the command skid's spare entry at FF)
   * - shift setup / hold
     - +5.65 / +0.0127 ns
     - +5.61 / +0.0150 ns
   * - placed cells, cell area
     - 59,860, 9,111.6 um2
     - 60,477 (1,212 spares), 9,294.7 um2
   * - synthesized cells (sign-off's count)
     - 41,071
     - 41,071
   * - global route, over capacity
     - 7 edges, 2.2% of the die above 100%
     - 21 edges, 1.9% of the die above 100%
   * - DRC (detailed route; deck)
     - 0; 0 judged, 70,110 stock markers in 15 rules on 79 of 392 windows
     - 0; 0 judged, 70,184 stock markers in 16 rules on 79 of 392 windows; seeds 13, 21 and 22
       pass too (run trial-spares)
   * - power in the workload run (estimate)
     - 85.39 mW (macros 65.63, clock 4.03, sequential 7.55, combinational 8.18, leakage 1.40)
     - 85.62 mW (macros 65.64, clock 4.21, sequential 7.65, combinational 8.12, leakage 1.40)
   * - IR drop VDD / VSS (estimate)
     - 1.40% / 1.49%
     - 1.48% / 1.69%
   * - clock slew, port register skew (``clk``, ``ctl_clk``)
     - 26.2 ps; 10.9 ps, 6.3 ps
     - 22.5 ps; 10.8 ps, 6.6 ps
   * - clock pins in the tree
     - 9,667
     - 9,768 (101 spare flops)
   * - workload, latencies
     - 499, 6, 7
     - 499, 6, 7
   * - coverage (lines, branches)
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - mutants (all, control), by the design's own bench
     - 30 of 30 (2 proved equivalent), 20 of 20 (1) under the 1 GHz grade; 29 of 30 under the
       mission's limits
     - 30 of 30 (2 proved equivalent), 20 of 20 (1) under the 1 GHz grade; 29 of 30 (1 proved equivalent; 26 survives), 20 of 20 (1) under the mission's limits
   * - SLVT share
     - 9.16%
     - 8.26%

The RTL is release 1.4's, so synthesis, the bench, coverage and the mutant draw are unchanged.
The spares cost 1,212 cells and 157.6 um2; the layout around them took 595 logic cells fewer,
most of them hold buffers of the flow's repair. Power rose by 0.23 mW, 0.18 mW of it in the clock
tree, which has 101 more sinks. The drop rose by 0.08 points on VDD and 0.20 on VSS, both at the
register files, whose stacks are now 4 cuts wide instead of 7 (run trial-spares). Under the
1 GHz grade the proof that mutant 26 is equivalent ended within its CPU limit this time, so the
release bar's count of the design's own bench reads 30 of 30. Under the mission's limits every figure equals the 1 GHz grade's
but that one: the proof did not end in time there, and mutant 26 survives as before (run
mutants-1 explains why no run can catch it). From the clean clone to the second configuration's
verdict took 113 minutes (flow about 5 minutes, then about 60 and 53 minutes for the
configurations one after the other, beside hand-off and DRC runs).

The own checks passed on the final netlist after both configurations: scan shift through all 16
chains (1,554 shift cycles, 9,653 scan flops; the 101 spare flops are in no chain and tied),
four-state after reset on the final and synthesized netlists, SLVT 8.26% (4,996 of 60,477
cells). ``make signoff`` ended with exit 0 after 6,695 s.

Four DRC draws have now judged release 1.5's layout: the default draw of this run and seeds
13, 21 and 22 (run trial-spares), about 154 distinct windows of the 392 by their M1 extent, with
both register files' stacks among them. No judged marker was found.
