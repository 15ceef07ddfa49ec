=====
eco-2
=====

The swept read time-out as an ECO on the release 1.1 routed database (``make eco-repaired``,
RTL patch ``5492b6b``, stage scripts ``a0d8714``, start built from ``f8d0064``), and the one
further run that its paths justified (eco-3, scripts ``e538000``). Both stopped at global route
after repair, short of the bars, so release 1.2 was laid out anew (run release-1.2).

What the patch adds
===================

The patched RTL, synthesized with the release 1.1 settings (``make eco-synth``), has 40,732
cells, 9,657 registers and 18,775.0 um2 of cell area against release 1.1's 38,335, 9,301 and
18,431.8. It adds 2,397 cells (the first design added 5,980), 356 registers and 343 um2, so the
ECO's goal is at most 3,595 added cells. About 1,860 of the added cells are the new logic; the
rest is synthesis restructuring 1.1 logic that now has new loads.

Bars
====

Judged after repair at global route, against release 1.1's own global route (``make final``):

* no more of the die over routing capacity than release 1.1: 2.3% above 100%, tightest 117%;
* setup at SS_aged within about 5% of 1.111 ns, so no worse than -0.056 ns;
* hold repairable.

Stages
======

The target netlist renames 24,502 gates of the new synthesis, since synthesis numbers gates
afresh and a new gate could take the name of a start cell that goes: in a trial that locked 129
new cells as start cells. The repair session now sources the constraints after the tree is
declared built, as the release 1.1 flow does; without that the port budgets assumed ideal clocks,
and eco-1's hold figures at the ports (-0.224 and -0.152 ns) were 130 to 150 ps too pessimistic.

.. list-table::
   :header-rows: 1

   * - stage
     - eco-2
     - eco-3
   * - netlist change
     - 5,554 cells come, 1,161 go, 356 flops
     - same
   * - placement of new cells (moved)
     - 11.2 um average, 83.5 um at most
     - timing-driven: 19.1 um average, 90.6 um at most, 78 cells taken out
   * - new flops on existing leaves
     - 232 on 45 leaves, farthest 15.0 um
     - same
   * - new leaf buffers
     - 14 (listed below)
     - same
   * - chains (clk, ctl_clk)
     - 558 to 595, 760 and 762 (1.1: 558 to 559, 737)
     - same
   * - setup SS_aged before repair
     - -0.894 ns
     - -0.349 ns
   * - slew repair
     - 4,631 buffers in 4,073 nets
     - 9,020 buffers in 8,550 nets
   * - setup SS_aged after repair
     - -1.337 ns
     - -2.161 ns
   * - hold SS / FF after repair
     - +0.021 / -0.009 ns
     - -0.059 / -0.080 ns
   * - die above 100% (tightest)
     - 4.0% (149% near (127.7, 98.0) um)
     - 17.5% (149% near (155.0, 96.9) um)

eco-2's new leaf buffers, each for flops more than 15 um from every leaf of their clock with
room (release 1.1's 99th percentile of flop to leaf buffer is 13.7 um): eight on
``clknet_6_9__f_clk`` and ``clknet_6_13__f_clk`` around (150, 104 to 124) um and (112, 109 to
115) um with 1 to 12 flops each, one on ``macro_clock_feed_8`` (12 flops), and two on
``clknet_4_2_0_clk`` (1 and 2 flops). The feed net also clocks a state register file's tap, which
a layout kept from here would have had to time again.

Paths and cause
===============

The worst path of eco-2 after repair ends at the registered copy of the visited context's
awaited flag::

  u_rsp.visited_awaited_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1377.78 2715.03 -1337.24 (VIOLATED)
  u_rsp.visited_phase_q$_DFF_P_/D   (SDFHx1_ASAP7_75t_R) 1388.31 2631.35 -1243.04 (VIOLATED)
  u_step.u_state_ram_even.u_macro/raddr_in[1]           1320.57 2152.57  -832.01 (VIOLATED)
  u_step.u_key_ram.u_macro/ce_in                        1292.22 2020.14  -727.92 (VIOLATED)

Of its 2.36 ns, 33 of 58 stages are slew buffers on long wires: the 256-to-1 read must reach
every awaited flag, and those flags are start cells spread over the channels around the state
register files, which release 1.1's cells and routes already fill. The new gates found room
only 10 to 80 um away. The second group is the step issue: the urgent offer's select now sits in
front of the key and state memories' address and enable, a path that release 1.1 met by 32 ps
with cells that the ECO may not resize.

eco-3 took the two fixes that these paths justify: a timing-driven spread of the new cells, and
repair allowed to change start cells on the failing paths to a cell of the same footprint in
their own place. Setup before repair improved to -0.349 ns, but the spread put the new cells
further out, the slew repair doubled, and the repaired design was worse on every bar. The router
reports the same cause in both runs::

  [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 149% near
  (127.7, 98.0) um. ... it is unlikely to close: the wires need a larger die, other places for
  blocks or more layers.

Result
======

The ECO misses the bars in both runs, and neither was routed in detail, filled or signed off.
As the plan allows, release 1.2 was laid out anew through the release 1.1 flow (run
release-1.2). The ECO configuration's layout checks and goals stay in signoff/pending with
these figures. Not tried: repair with placement estimates ahead of global route, and a fence
for the new cells (tried for the first design in eco-1, with clock leaves 200 um away).
