=======================================
area-1: where the cells went, and fixes
=======================================

Release 1.0 placed 70,027 standard cells (taps, fillers, decaps and macros not counted) against
the specification's plan of about 50,000. Synthesis gave 38,078 of them. We counted the rest by
class on the signoff-2 layout with ``make cells`` (``scripts/cell_classes.py``), which walks
every added buffer tree back to its root driver and groups the root nets by the register or
signal behind them. We then fixed the classes at their causes and judged each fix on trial
layouts before the closing run signoff-3.

Where the cells went
====================

Of the 70,027 cells, 36,133 were synthesized cells still in place and 33,894 were added by the
layout, 33,403 of those buffers or inverters.

.. list-table:: Added cells in the signoff-2 layout, by purpose
   :header-rows: 1

   * - purpose
     - cells
   * - slew, load and fanout: timing-driven placement's repair (19,753), the resizer stage
       (2,274), the scan enable tree (544), port buffers (745)
     - 23,316
   * - setup: repair after detailed placement (4,542) and after the tree (1,836), rebuilt
       logic (381)
     - 6,759
   * - hold
     - 2,986
   * - clock tree
     - 578
   * - tie cells at the state register files' mask pins, with their buffers
     - 255

The report's lines for the stage that adds the most:

.. code-block:: text

   stage         prefix            added  removed   kept  kept area um2  main masters kept
   global_place  rebuffer          26361        0  19753         1618.4  INVx1_ASAP7_75t_R 3345, BUFx3_ASAP7_75t_R 3100
   placed        rebuffer           5077     5745   4542          337.4  INVx1_ASAP7_75t_R 804, INVx2_ASAP7_75t_R 728

Ten classes took 48.5% of the added cells and fifteen 58.7%. They are wide buses, each bit with
one to three small buffers, not deep trees: one cell on 8,162 root nets, two on 2,562, three on
1,487, ten or more on 167.

.. list-table:: Largest classes, signoff-2 layout
   :header-rows: 1

   * - class
     - root nets
     - cells
     - fanout
     - extent (um)
   * - tower holding register ``u_regs.g_hold.word_q``
     - 1,067
     - 3,101
     - 3.6
     - 27.0
   * - skid read mux into the CRC (``u_rsp.buffer_q``)
     - 823
     - 2,457
     - 5.9
     - 43.3
   * - port ``mem_rsp_data`` (port buffer and hold)
     - 512
     - 1,740
     - 2.0
     - 1.5
   * - port ``scan_en``
     - 1
     - 1,458
     - 9,342
     - 392
   * - ``u_tower.entry_data_q``
     - 876
     - 1,438
     - 4.1
     - 21.7
   * - ``u_tower.key_copy_q``
     - 612
     - 1,370
     - 3.9
     - 23.9
   * - ``u_rsp.beat0_q`` and ``u_rsp.beat1_q``
     - 1,442
     - 2,535
     - 2.3
     - 23.4
   * - node mux select ``u_step.select_staged_q``
     - 538
     - 1,069
     - 2.5
     - 7.3

Causes
======

- Weak drivers. At the aged corner an x1 output reaches the 70 ps limit at 3.4 to 4.4 fF
  (SDFHx1 QN 3.4, INVx1 4.2, AO32x1 4.1), about 20 um of wire. Synthesis chose DFFHQNx1 for
  9,264 registers, each with an INVx1 behind it for the polarity, and its wire estimate flagged
  14% of ``entry_data_q``'s nets where the placed wire put 81% over what their driver carries.
- Timing-driven placement. Its repair kept 26,361 buffers (+30% of the cell area, 3_3 place log
  ``GPL-0107 repair_design delta area: 1960.106 um^2 (+30.35%)``), of which the setup repair after
  detailed placement took 5,745 out again and the tree stage 863 more.
- Density. At 0.55 on a core that the netlist fills to 54%, the placer spreads the logic evenly
  over the die, which lengthens every net.
- The scan enable tree. BUFx4 leaves drove about 18 scan enable pins of 1 fF each plus their wire,
  near 30 fF against the 17 fF that a BUFx4 carries within the limit, so the shift-mode slew
  repair split almost every leaf net (869 cells).
- Hold. The platform's list bars every xp cell, the delay cells HB1xp67 to HB4xp67 among them,
  so hold repair padded with two or three plain buffers where one delay cell serves. The
  ``mem_rsp_data`` inputs have a 0 ps minimum budget into registers beside their pins and took
  1,094 hold buffers; the tower macros' write data took 847.

Fixes, judged on trial layouts
==============================

Each trial took one full layout from placement to GDS (about three minutes) and, where it looked
worth keeping, the sign-off command's slack, power and IR drop checks. The trials ran on
uncommitted trees of ``1d889f5``; the kept ones are the commits named.

.. list-table:: Trial layouts (flow figures unless marked sign-off)
   :header-rows: 1

   * - trial
     - change
     - placed
     - final
     - area (um2)
     - result
   * - T0
     - signoff-2 layout
     - 65,265
     - 70,027
     - 9,234.9
     - 78.71 mW (sign-off)
   * - T1
     - timing-driven placement keeps none of its buffers; flops may size to SDFHx2 to x4
     - 53,462
     - 58,695
     - 9,258.8
     - 80.43 mW, flops' power +1.4 mW (sign-off)
   * - T2
     - T1, synthesis takes inverters from INVx2 up
     - 51,715
     - 56,861
     - 9,232.0
     - 80.25 mW (sign-off)
   * - T3
     - T2, flops stay SDFHx1 as before
     - not kept
     - 57,864
     - 8,866.9
     - 78.84 mW (sign-off)
   * - T4
     - T3, scan enable leaves BUFx12f, delay cells in hold repair after the tree
     - 52,327
     - 56,098
     - 8,751.3
     - hold cells 2,918 to 2,360
   * - T5
     - T4, density 0.65, third scan enable level, setup repair after the tree kept to the
       failing paths' cells
     - 51,740
     - 55,560
     - 8,552.0
     - 78.23 mW, setup +0.024 ns (sign-off)
   * - T6
     - T5, command skid's D nets closed to hold repair, setup aim 40 ps (``601b51e``)
     - 51,740
     - 55,602
     - 8,555.0
     - 78.28 mW, setup +0.0446, hold +0.0132 ns, IR 2.34% (sign-off)
   * - T7
     - T6, slew repair frees ``test_mode``, hold repaired again after it (``b63ff9f``)
     - 51,740
     - 55,672
     - 8,559.1
     - setup +0.0448, hold +0.0130 ns, electrical clean (sign-off)

Trials that were not kept:

- Flops sizing to SDFHx2 on T6 gave 55,041 cells and the same power, but hold at FF fell to
  +0.0116 ns (sign-off), under release 1.0's +0.0126 ns.
- Density 0.75 gave 55,197 on T5 and 55,267 on T6, with 28 to 49 global-route edges over the
  adjusted capacity against 21, and IR drop unjudged. Together with SDFHx2 it gave 55,443, and at
  0.70 the setup repair after detailed placement buffered 10,788 cells for a near miss (63,568).
- Delay cells in the repair after global routing, through the platform's list for that stage,
  gave 55,879: that repair then padded with more cells, 2,897 hold cells in all against 2,613,
  most of them HB1xp67. We did not trace why.
- HB4xp67 as the ``mem_rsp_data`` port buffers, 23 ps slower than a BUFx4 at FF, took 481 cells
  off the tree stage, but the repair after global routing sized 423 of them back and padded
  those bits again (55,477). That layout also had 0.1 um of a clock trunk net on M4.
- Keeping the setup repair after detailed placement to the failing paths' cells left setup at
  -0.246 ns.
- A hold aim of 18 ps left +0.0034 ns at FF (sign-off): the slew repair after global routing
  undid the margin, which T7 then fixed at its cause.
- The same repair without ``-few_cells`` after the tree, at densities 0.65 and 0.75 (T5 before
  that change), buffered the whole die for one clock gate enable 18 ps short: 14,703 buffers and
  67,375 cells.

Result
======

The closing run signoff-3, a clean checkout of ``8ee82c8`` with the layout of T7, gave SIGNOFF
PASS with 55,672 placed cells (38,325 after synthesis), 8,559.1 um2 of cells, 78.28 mW in the
workload run (15.84 mW of logic, 1.37 mW leakage), setup +0.0448 ns at SS_aged, hold +0.0130 ns at
FF and 2.34% IR drop (``runs/signoff-3.rst``).

.. list-table:: Added cells by class, signoff-2 and signoff-3
   :header-rows: 1

   * - class
     - signoff-2
     - signoff-3
   * - slew and load repair (timing-driven placement, resizer stage, later stages)
     - 22,027
     - 12,869
   * - scan enable tree
     - 544
     - 584
   * - port buffers
     - 745
     - 934
   * - tie cells and their buffers
     - 255
     - 255
   * - setup repair buffers
     - 6,378
     - 0
   * - rebuilt logic
     - 381
     - 94
   * - hold
     - 2,986
     - 2,681
   * - clock tree
     - 578
     - 538
   * - added in all
     - 33,894
     - 17,955
   * - synthesized cells in place
     - 36,133
     - 37,717
   * - placed standard cells
     - 70,027
     - 55,672

The scan enable rows count the tree's own buffers. With the slew repair's cells on its nets the
tree had 1,458 cells in signoff-2 and has 837 in signoff-3. Port buffering put 934 buffers on
the new netlist against 791 on the old one, and none was taken out later (75 of 105 output
buffers stayed in signoff-2).

What limits the count
=====================

The layout still adds about 17,900 cells to the 37,700 synthesized ones that remain. Most are
one or two buffers behind each bit of the wide registers (``g_hold.word_q``, the beat and tower
registers) whose SDFHx1 drives an inverter and the next flop's scan input 20 to 30 um apart; the
``mem_rsp_data`` hold cells (one delay cell a bit); the tower macros' write-data hold, since those
macros are clocked level with the ``ctl_clk`` registers that write them rather than ahead; and
the 584 scan enable buffers. Flops of a stronger drive remove most of the first class but cost
hold at FF, and closing the other two needs the tree to clock the ``mem_rsp_data`` registers and
the tower macros earlier. The aim of 55,000 stands as missed in the README's open items.
