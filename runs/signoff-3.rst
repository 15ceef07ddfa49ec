==============================================
signoff-3: the closing run of the area recovery
==============================================

This run closes the area and power recovery of release 1.1 (``runs/area-1.rst``). It is a whole
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``8ee82c8`` with ``build/``
empty; the layout is that of ``b63ff9f``, and only hand-off scripts changed after it. The make
took 19 minutes 49 seconds on 8 threads, the flow from synthesis to GDS about 3 of them.

Result
======

.. code-block:: text

   PASS  electrical   17 of 17 items passed, 121 s
   PASS  slack        48 of 48 items passed, 124 s
   PASS  clocks       20 of 20 items passed, 493 s
   PASS  power        4 of 4 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 720 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margam_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 21 checks passed too, and the own checks on the final netlist passed in the same make:
scan shift through all 16 chains, the four-state check on the final and synthesized netlists, and
the SLVT share (7.05% of 55,672 cells). The mutant check drew the duplicate mapping of a retry
limit of 0 again (mutant 29) and judged it equivalent this time, so no survivor stands
(100% of all and of control mutants).

.. list-table:: Against signoff-2
   :header-rows: 1

   * - figure
     - signoff-2 (``206d414``)
     - signoff-3 (``b63ff9f``)
   * - placed standard cells
     - 70,027
     - 55,672
   * - of which added by layout: slew and load, scan enable, ports, ties, rebuilt logic
     - 23,571 and 381 rebuilt
     - 14,642 and 94 rebuilt
   * - of which setup repair buffers
     - 6,378
     - 0
   * - of which hold
     - 2,986
     - 2,681
   * - of which clock tree
     - 578
     - 538
   * - cells after synthesis
     - 38,078
     - 38,325
   * - cell area
     - 9,234.9 um2
     - 8,559.1 um2
   * - power, workload run
     - 78.71 mW
     - 78.28 mW
   * - of which macros
     - 62.39 mW
     - 62.44 mW
   * - of which logic: clock, sequential, combinational
     - 3.55, 6.01, 6.75 mW (16.31)
     - 3.37, 6.06, 6.40 mW (15.84)
   * - leakage, within the above
     - 1.385 mW
     - 1.374 mW
   * - setup at SS_aged, func
     - +0.0388 ns
     - +0.0448 ns
   * - hold at SS, func
     - +0.0352 ns
     - +0.0323 ns
   * - hold at FF, func
     - +0.0126 ns
     - +0.0130 ns
   * - global route, edges over the adjusted capacity
     - 7
     - 21
   * - detailed route violations
     - 0
     - 0
   * - wire length
     - 589,823 um
     - 534,076 um
   * - static IR drop, worst rail
     - 2.34% (VDD)
     - 2.34% (VDD)
   * - SLVT share
     - 7.36%
     - 7.05%
   * - clock latency, skew, clock slew
     - 0.291 ns, 19.8 ps, 23.3 ps
     - 0.290 ns, 22.0 ps, 23.5 ps

Power is that of the workload run with the activity of the same testbench run (32.9 us). The
macro share is what their Liberty gives plus the stated powers that ``power.macro_mw`` adds,
32 mW in all; both rows are estimates. Logic power fell by 0.47 mW (2.9%), mostly in the
combinational cells, with 14,355 fewer cells and 9.4% less wire.

The command valid's path
========================

In signoff-2 the worst setup path ran from ``host_cmd_valid`` into the command skid, with three
hold buffers (116 ps) after the gate where the valid joins the command fields:

.. code-block:: text

   signoff-2, SS_aged
     0.0374    1.1831 v _57053_/Y (AO32x1_ASAP7_75t_L)
     0.0318    1.2149 v hold46936/Y (BUFx2_ASAP7_75t_R)
     0.0414    1.2563 v hold46937/Y (BUFx4_ASAP7_75t_R)
     0.0431    1.2994 v hold46938/Y (BUFx4_ASAP7_75t_R)
               1.2994 v u_host.u_command_skid.spare_data_q[132]$_DFFE_PP_/D
     0.0388   slack (MET)

The nets into the skid's data registers are now closed to hold repair, which pads each field on
its own branch (126 hold cells on ``host_cmd_key``, run area-1's report). The same path class in
this run, from an OpenROAD session on the sign-off command's own parasitics:

.. code-block:: text

   signoff-3, SS_aged
    46.2488 1256.6432 ^ _59287_/Y (AO32x1_ASAP7_75t_R)
     0.0689 1256.7120 ^ u_host.u_command_skid.out_data_q[17]$_DFFE_PP_/D
    57.6320   slack (MET)

It is no longer among the worst paths. A field's hold path at FF, ``host_cmd_key[17]`` into
``spare_data_q[31]``, keeps +42.2 ps through its own repeaters.

Worst paths
===========

Setup at SS_aged, func:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``u_rsp.read_pointer_q``
     - ``u_rsp.buffer_ready_q``
     - +0.0448 ns
   * - ``u_step.select_staged_q[9]``
     - ``u_step.compared_low_below_q``
     - +0.0464 ns
   * - ``u_rsp.read_pointer_q``
     - ``u_rsp.buffer_count_q[1]``
     - +0.0483 ns

The first and third run from the response skid's read pointer through its select tree (990
sinks, six repeaters in a row) and the skid read mux into the CRC, whose XOR chain decides
whether the buffered beat may go on. The launching register is clocked 44 ps after the capturing
one there, of which common-path credit returns 19 ps. The second is the
node comparator, about 25 complex gates after the node mux select. Each has its repair's 40 ps
aim less the difference between estimated and extracted wires.

Hold at FF, func:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``mem_rsp_data[424]``
     - ``u_rsp.buffer_q[0][424]``
     - +0.0130 ns
   * - ``mem_rsp_data[420]``
     - ``u_rsp.buffer_q[0][420]``
     - +0.0131 ns
   * - ``mem_rsp_data[121]``
     - ``u_rsp.buffer_q[0][121]``
     - +0.0134 ns

Each is a response data input with its 0 ps minimum budget, one HB1xp67 and the port buffer,
into an intake register beside the pin. The register is clocked 22 ps after the reference
register that the budget counts from. The repair aimed at 15 ps with estimated wires, and after
extraction these land 2 ps under it.

Losses
======

Hold at SS fell by 3 ps, to +0.032 ns, on ``mem_rsp_valid`` into ``u_rsp.buffer_ready_q``; it is
not an aim of this release and keeps four times the uncertainty. Global route has 21 edges over
the adjusted capacity against 7, all with free tracks, since the logic now packs to a density of
0.65; detailed routing closed with no violation. The drop on VDD is unchanged at the odd state
register file.

What was not checked
====================

As in signoff-2: the kit has no antenna rules and no LVS deck, so the LVS check traced metal to
the cells' pins with the macros as black boxes; SRAM paths and macro power rest on typical-only
or stated views; DRC ran on 76 of the die's 378 windows, with 66,666 markers in 16 rules that
stock blocks also break (53,800 in 15 in signoff-2).
