================================================
signoff-2: the closing run after the closure fixes
================================================

This run closes the cases of the closure work: the die at exactly 2:1, the response pairing that
returns to the pair boundary after the drain, the own checks on the final netlist, coverage in CI,
both state register files beside the key column, and corrected documents. It is a whole ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``206d414`` with ``build/`` empty. The
flow took 2.5 minutes from synthesis to GDS and the sign-off command 17 minutes. The whole make
took 27 minutes on 8 threads.

First attempt
=============

The same command on a clean checkout of ``9125934``, before the clock tap change, failed the
electrical check alone: the slew at the inputs of ``macro_clock_buffer_7`` and
``macro_clock_buffer_8`` was 70.75 and 70.71 ps at SS_aged in both modes, against the 70 ps limit.
Its setup slack was +0.033 ns and its hold slack +0.011 ns. That build was lost with the machine
it ran on, so no report lines of it are kept.

Both buffers drive the odd state register file's clock pins. The flow hangs each macro clock pin
on a buffer beside the pin and joins that buffer's input to a nearby net of the register tree. For
the odd file no net within reach both fitted the 60 ps early arrival and stayed under the flow's
40 ps slew limit, so the flow took the best arrival and ignored the slew. A rerun of the clock tree
that logged the estimate gave 68.3 and 78.0 ps at those inputs and 62.3 ps at the even file's read
clock, so the estimate had already shown the miss. The cause was the long stub from a trunk net to
a buffer at the far macro edge.

The fix lets a macro clock buffer join a tree net through a repeater placed at that net's nearest
pin, which keeps the stub on the tree short, and judges both inputs against the 40 ps limit. Every
macro clock buffer input then estimated at 38.2 ps or less. The same rerun showed the balance chain
between ``clk`` and ``ctl_clk`` adding eight buffers, each of which moved the gap by about 25 ps
from one side to the other. The chain now stops, and takes back the last buffer, when a buffer
gains nothing. That took the registers' mean clock arrival at the clock tree stage from 388.6 to
308.7 ps and the cell count from 70,569 to 70,027. The commit is ``6524349``.

Result
======

.. code-block:: text

   PASS  electrical   17 of 17 items passed, 135 s
   PASS  slack        48 of 48 items passed, 140 s
   PASS  clocks       20 of 20 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 940 s
           drop/VDD 2.3359 % (at most 2.5), 16.4 mV at u_step.u_state_ram_odd.u_macro
           drop/VSS 1.7563 % (at most 2.5), 12.3 mV at u_step.u_state_ram_even.u_macro
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margam_te: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 24 checks passed as well. The own checks on the final netlist passed in the same make:
scan shift through all 16 chains, the four-state check on the final and the synthesized netlists,
and the SLVT share (7.36% of 70,027 cells). The mutant check kept its known survivor, the
duplicate mapping of a retry limit of 0 (96.7% of all mutants, 100% of control mutants).

.. list-table:: Against signoff-1
   :header-rows: 1

   * - figure
     - signoff-1 (``a6cc76e``)
     - signoff-2 (``206d414``)
   * - setup at SS_aged, func
     - +0.051 ns
     - +0.039 ns
   * - hold at SS, func
     - +0.043 ns
     - +0.035 ns
   * - hold at FF, func
     - +0.014 ns
     - +0.013 ns
   * - setup at SS_aged, shift
     - +5.68 ns
     - +5.59 ns
   * - global route, tracks over the adjusted capacity
     - 37
     - 7
   * - detailed route violations
     - 0
     - 0
   * - static IR drop, worst rail
     - 1.82%
     - 2.34% (VDD)
   * - cells after synthesis, placed
     - 36,257, 68,791
     - 38,078, 70,027
   * - cell area
     - 9,107 um2
     - 9,235 um2
   * - die
     - 266.76 x 135.54 um (ratio 1.968)
     - 268.92 x 134.46 um (2:1), 36,159 um2
   * - clock latency, skew, clock slew (sign-off figures)
     - 0.383 ns, 31.6 ps, 23.1 ps
     - 0.291 ns, 19.8 ps, 23.3 ps
   * - power, workload run
     - 77.2 mW
     - 78.7 mW, of which 62.4 mW macros

The macro power is what the macros' Liberty gives for the workload's activity plus the stated
powers that the configuration adds (``power.macro_mw``: 3 mW for each of the nine SRAMs and 5 mW
for the key macro, 32 mW in all). It is an estimate, like the drop that it causes.

Worst paths
===========

Setup at SS_aged, func:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``host_cmd_valid``
     - ``u_host.u_command_skid.spare_data_q[132]``
     - +0.0388 ns
   * - ``host_cmd_valid``
     - ``u_host.u_command_skid.out_data_q[74]``
     - +0.0536 ns
   * - ``host_cmd_valid``
     - ``u_host.u_command_skid.spare_data_q[116]``
     - +0.0547 ns

All three are the command valid's fanout into the command skid. The input has its 550 ps budget
from the registers' mean arrival, and its fanout tree takes 275 ps to reach the skid's select
gates. On the worst path the repair then put three hold buffers (116 ps) after the gate where the
valid joins the command fields, because those fields have a 0 ps minimum budget into the same
register. On the fields' own branch the buffers would not delay the valid. The next path of
another kind is the node comparator, ``u_rsp.beat0_q[85]`` to ``u_step.compared_low_below_q`` at
+0.064 ns, a chain of about 25 complex gates.

Hold at FF, func:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``u_rsp.buffer_q[0][347]``
     - ``u_rsp.beat0_q[86]`` (scan input)
     - +0.0126 ns
   * - ``u_tower.key_copy_q[1][69]``
     - ``u_tower.key_copy_q[1][70]`` (scan input)
     - +0.0131 ns
   * - ``u_tower.entry_data_q[390]``
     - ``u_host.u_command_skid.out_data_q[56]``
     - +0.0147 ns

Each is a direct scan hop from one register's output to the next one's scan input, with no gate
between. On the worst the capture register sits behind the beat-0 clock gate and is clocked 23 ps
after the launch. The repair aims at 15 ps of hold margin with estimated parasitics, and after
extraction these land up to 2.4 ps under it.

Losses against signoff-1
========================

Setup at SS_aged fell by 12 ps. The limiting path is the same kind as in signoff-1, the command
valid into the skid, and the loss is the hold buffers that the repair placed on the shared end of
its worst path. The clock tap change did not cause it: the first attempt, before the change,
gave +0.033 ns on the same kind of path.

Hold at FF fell by 1.1 ps and at SS by 8 ps. At both corners the worst hold paths end at the
beat-0 register, which the response pairing fix now loads from its two-entry buffer. At FF the
worst is a scan hop from that buffer, a register that did not exist in signoff-1. Its hold lies within the repair's own 15 ps aim less the
difference between estimated and extracted wires.

The drop on VDD rose from 1.82% to 2.34%. The worst point is on the odd state register file, which
now stands beside the even one on the north edge of the key column. The two files' 6 mW of stated
power meet at one place where signoff-1 had them apart. It passes the 2.5% limit with 1.6 mV to
spare.

What was not checked
====================

The kit has no antenna rules and no LVS deck, so the LVS check traced metal to the cells' pins with
the macros as black boxes. SRAM paths and macro power rest on typical-only or stated views and are
estimates. DRC ran on 76 of the die's 378 windows, with 53,800 markers in 15 rules that stock
blocks also break.
