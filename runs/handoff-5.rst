=========
handoff-5
=========

The hand-off set of trial-spares-2's layout, release 1.4's netlist with 101 spare clusters (1,212
cells) laid out anew (margam-te specification, Spare cells, and run trial-spares-2, whose
``final.def`` has sha256 ``6d2da466``). The set was made as release 1.5's, but this layout was
superseded before release. DRC draw seed 13 found wide via stacks on the register files (run
trial-spares), and release 1.5's layout is trial-spares-4, whose hand-off is run handoff-6. The
figures in this record are trial-spares-2's and not release 1.5's.

The set was written and read back by ``make handoff handoff-check THREADS=4`` in the main work
tree, with the SPEF from sign-off's extraction and the clock gates read as sign-off reads them
(handoff-4). The two targets took 811 s (13 min 31 s), about 550 s for the set and 260 s for the
read-back by the files' times, against 745 s in handoff-4. ``MANIFEST.txt`` lists 110 files built
from ``fa19610``. The read-back passed every part:

.. code-block:: text

   gds: top margam_te, 274.860 x 137.430 um, 255 cells of the netlist present; without layout in the kit: fakeram7_64x256, fakeram_256x128, fakeregfile_128x64
   lef: size 274.86 x 137.43 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   link: 60816 instances and 62523 nets against the kit's and the macros' LEF and Liberty
   spef: every net with a load annotated; 1360 drivers without a load have no wire
   sdc func SS_aged: read alone on the netlist and SPEF, worst setup 72.083 ps, worst hold 39.367 ps; counts from clk u_tower.key_copy_q[3][22]$_DFF_P_/CLK, 306.854 late, 259.358 early; ctl_clk u_regs.g_hold[11].word_q[13]$_DFFE_PP_/CLK, 292.568 late, 250.066 early; 9768 registers clocked on both edges
   sdc shift SS_aged: 3760 port slacks on sign-off's timer, alone less with the project's constraints, largest on an input +0.001 ps (ctl_rst_n late rise), on an output +0.002 ps (host_res_value[44] late fall), on a clock port -0.000 ps (ctl_clk late rise)
   liberty func TT: 3728 port slacks against flat timing; model minus flat, largest on an input +1.487 ps (mem_rsp_data[341] late rise, tolerance 5.116), on an output -0.600 ps (mem_req_tag[6] early rise, tolerance 4.517); least margin 0.940 ps (mem_req_tag[2] early rise)
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: none
   HANDOFF CHECK PASSED

The abstract is byte for byte handoff-4's, so the die, the 942 pins and the 50 supply straps of
each net are release 1.4's. The derived views are release 1.4's too (their manifest is the same
file). The scan description holds the same 16 chains in the same order, 580 or 581 flops on
``clk`` and 761 on ``ctl_clk``, and only the count of buffers and inverters between the flops
differs. The clock-layer report reads "no trunk wire below M5" (6,226.45 um on M5 and above,
25.48 um of pin access below it).

Read-back against handoff-4
===========================

Every count that moved has its cause in the spares or in the new layout:

.. list-table::
   :header-rows: 1

   * - read-back figure
     - handoff-4
     - handoff-5
     - cause
   * - cell masters of the netlist in the GDS
     - 253
     - 255
     - ``TIELOx1_ASAP7_75t_L`` of the spares, and 8 other masters in and 7 out with the new
       layout's sizing
   * - instances
     - 59,870
     - 60,816
     - 1,212 spares, and 266 cells fewer in the logic (248 fewer ``BUFx`` and 41 fewer ``HB``
       cells, 23 more of other kinds)
   * - nets
     - 62,688
     - 62,523
     - 101 tie nets ``spare_cNNN_lo``, and 266 fewer with the cells
   * - drivers without a load
     - 249
     - 1,360
     - 1,111 spare outputs
   * - registers clocked on both edges
     - 9,667
     - 9,768
     - 101 spare flops on the trees
   * - port slacks on each timer, model slacks
     - 3,760, 3,728
     - 3,760, 3,728
     - 

We counted the spares in the hand-off netlist. It holds 1,212 instances named ``spare_cNNN_KIND``,
101 of each of the twelve kinds, and the only output among them with a net is each tie's ``L``.
The 1,111 others (two NAND2, two NOR2, two INV, the AOI22, OAI22, XOR2, BUF and the flop's ``QN``
in each of 101 clusters) are written open, so they have no net and no wire. The read-back's list
of unannotated drivers (``build/handoff_work/check/unannotated.txt``) holds exactly those 1,111
and the 249 of handoff-4, name for name: the four unread address bits, 18 unused adder carries and
227 unread macro data bits. Nets linked less nets in the SPEF are 249 in both runs (62,523 less
62,274 here).

The new trees have 674 buffers against 725 in release 1.4 (529 leaf buffers against 560) for 101
more sinks, and the SPEF has 739 clock nets against 788. Their arrivals are earlier by 7.9 ps on
``clk`` and 19.3 ps on ``ctl_clk`` at ``SS_aged``, so every reference register moved:

.. list-table:: Reference registers as sign-off reads the constraints, both modes, clock arrival late and early, ps
   :header-rows: 1

   * - corner
     - clock
     - handoff-4
     - handoff-5
   * - ``SS_aged``
     - ``clk``
     - ``u_staging.entry_tag_q[7][5]``, 314.758, 268.282
     - ``u_tower.key_copy_q[3][22]``, 306.854, 259.358
   * - ``SS_aged``
     - ``ctl_clk``
     - ``u_regs.g_window[1].limit_high_q[12]``, 311.902, 264.478
     - ``u_regs.g_hold[11].word_q[13]``, 292.568, 250.066
   * - ``SS``
     - ``clk``
     - ``u_result.u_skid.out_data_q[50]``, 298.068, 255.020
     - ``u_result.queue[1][46]``, 289.537, 247.215
   * - ``SS``
     - ``ctl_clk``
     - ``u_regs.counter_q[2][0]``, 292.542, 253.638
     - ``u_regs.g_hold[20].word_q[27]``, 276.937, 237.055
   * - ``TT``
     - ``clk``
     - ``u_host.in_flight_q[132]``, 223.493, 191.686
     - ``u_host.in_flight_q[52]``, 216.713, 185.895
   * - ``TT``
     - ``ctl_clk``
     - ``u_regs.g_window[2].base_high_q[1]``, 218.627, 187.573
     - ``u_regs.g_hold[20].word_q[4]``, 204.004, 175.763
   * - ``FF``
     - ``clk``
     - ``u_staging.staged_key[118]``, 181.559, 156.411
     - ``u_host.in_flight_q[49]``, 176.214, 151.859
   * - ``FF``
     - ``ctl_clk``
     - ``u_regs.g_hold[17].word_q[17]``, 175.191, 151.967
     - ``u_regs.g_window[1].base_low_q[22]``, 162.889, 141.545

Each register of handoff-5 is the one that sign-off's ``effective.sdc`` names at that corner and
mode in the slack run of trial-spares-2 on the same ``final.def``
(``signoff run signoff/margam_te_1ghz.toml --only slack,electrical``). On the router each clock
counts from another register, within 0.43 ps of sign-off's arrivals (``clk`` early at ``SS``), where
handoff-4 had up to 3.05 ps.

Worst slacks
============

.. list-table:: Worst slack on OpenROAD under the stand-alone constraints, setup and hold, ps
   :header-rows: 1

   * - corner, mode
     - handoff-4
     - handoff-5
     - sign-off, trial-spares-2
   * - ``SS_aged``, ``func``
     - 65.608, 34.208
     - 72.083, 39.367
     - 72.083, 39.367
   * - ``SS``, ``func``
     - 84.721, 32.167
     - 110.378, 38.282
     - 110.377, 38.282
   * - ``TT``, ``func``
     - 183.527, 19.884
     - 194.610, 24.930
     - 194.610, 24.930
   * - ``FF``, ``func``
     - 231.127, 12.690
     - 232.663, 16.408
     - 232.663, 16.408
   * - ``SS_aged``, ``shift``
     - 5,650.135, 34.208
     - 5,632.275, 39.367
     - 5,632.275, 39.367
   * - ``SS``, ``shift``
     - 5,666.718, 32.167
     - 5,649.223, 38.282
     - 5,649.224, 38.282
   * - ``TT``, ``shift``
     - 5,759.527, 19.884
     - 5,745.092, 24.930
     - 5,745.092, 24.930
   * - ``FF``, ``shift``
     - 5,811.374, 12.690
     - 5,799.736, 16.408
     - 5,799.736, 16.408

Each of the sixteen worst slacks agrees with sign-off's within 0.001 ps. Stand-alone less project
slack on sign-off's timer is at most 0.002 ps at any port (``host_res_value[44]`` at ``SS_aged``
in ``shift``). On the router the outputs read up to 34.03 ps less under the project's constraints
(``scan_out[5]`` at ``SS_aged`` in ``shift``, 33.01 ps in handoff-4), every difference within its
span.

The router's reports, under the project's constraints:

.. list-table:: Worst slack of the hand-off reports, ps
   :header-rows: 1

   * - report
     - handoff-4, ``func`` and ``shift``
     - handoff-5, ``func`` and ``shift``
   * - setup, ``SS_aged``
     - 65.2, 5,622.5
     - 68.6, 5,598.4
   * - hold, ``SS``
     - 30.8, 30.8
     - 36.8, 36.8
   * - hold, ``FF``
     - 12.7, 12.7
     - 16.4, 16.4

Clock ports
===========

In ``shift`` both timers read the worst path of each clock at its port, within 0.13 ps of each
other at every corner (stand-alone constraints, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, handoff-4, OpenROAD and router
     - ``clk``, handoff-5, OpenROAD and router
     - ``ctl_clk``, handoff-5, OpenROAD and router
   * - ``SS_aged``
     - 5,650.136, 5,650.280
     - 5,632.276, 5,632.401
     - 5,730.332, 5,730.311
   * - ``SS``
     - 5,666.718, 5,666.847
     - 5,649.224, 5,649.300
     - 5,741.581, 5,741.567
   * - ``TT``
     - 5,759.527, 5,759.608
     - 5,745.094, 5,745.094
     - 5,806.964, 5,806.938
   * - ``FF``
     - 5,811.375, 5,811.377
     - 5,799.736, 5,799.733
     - 5,842.899, 5,842.893

At ``SS_aged`` the router's setup report names the path of handoff-4, from
``u_request.u_request_skid.out_data_q[16]`` to ``scan_out[13]``, with an arrival of 644.453 ps. The
stand-alone ``-max`` output delay is now 3,693.146 ps (4,000 ps less 306.854 ps), so the path is
required at 6,276.854 ps, and the router's +5,632.401 ps is exactly that path.

In ``func`` at ``SS_aged`` the port ``clk`` reads 72.083 ps on OpenROAD and 68.577 ps on the
router (handoff-4 65.608 and 65.233 ps). Both are the design's worst path, from
``u_rsp.read_pointer_q`` to the clock-gating check of ``u_rsp.u_beat0_gate.u_icg``, which the
router reads 3.5 ps tighter than sign-off.

Parasitics
==========

.. code-block:: text

   python3 scripts/spef_compare.py build/handoff_work/router.spef build/handoff/margam_te.spef --labels router hand-off --def build/layout/final.def

   nets: 62278 in router, 62274 in hand-off, 62274 in both
   only in router: 4 nets, 0.0 fF, such as s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   nets     count |             total, fF  ratio |          ground, fF |        coupling, fF |  resistance, kohm
   all      62274 |   106818.0    99159.9 1.0772 |   68663.0   40586.9 |   38155.0   58573.1 |  21878.8  22253.3
   clock      739 |     2887.1     2555.7 1.1297 |    2675.8    1857.8 |     211.3     697.9 |    912.7    933.0
   port       936 |     1341.0     1280.5 1.0473 |     973.7     749.4 |     367.3     531.1 |    275.1    277.7
   signal   60599 |   102589.8    95323.8 1.0762 |   65013.5   37979.7 |   37576.4   57344.1 |  20690.9  21042.6
   capacitance per routed um, fitted over the nets in both, aF: M2 239.5 against 192.7, M3 179.2 against 163.9, M4 184.8 against 172.4, M5 204.5 against 190.9, M6 156.1 against 154.9, M7 203.1 against 212.3

The router's extraction holds 7.7% more wire capacitance than the hand-off SPEF (7.9% on release
1.4's layout), with the same pattern by class and layer, and its resistance is 1.7% lower. The
hand-off SPEF equals sign-off's ``SS_aged.spef`` of trial-spares-2's slack run below the five
header lines (``cmp`` with the header cut), so the set carries the parasitics that sign-off timed.
The four nets only in the router's file are the unread address bits.

Models
======

The func and shift models agree with flat timing at every corner, and the two modes give the same
figures to 0.01 ps (model less flat slack, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - handoff-4, inputs, outputs, least margin
     - handoff-5, inputs, outputs, least margin
   * - ``SS_aged``
     - +1.61, -0.71, 0.82
     - +1.54, -0.67, 1.00
   * - ``SS``
     - +1.64, -0.70, 0.85
     - +1.58, -0.66, 1.01
   * - ``TT``
     - +1.54, -0.58, 0.93
     - +1.49, -0.60, 0.94
   * - ``FF``
     - +1.31, -0.58, 1.02
     - +1.23, -0.56, 0.96

The shift and func models hold equal tables for ``mem_req_ready`` at every corner, as in handoff-3
and handoff-4.

Not examined or not run
=======================

- The comparison with sign-off is with trial-spares-2's slack run, not with signoff-8, whose
  record had not finished when this record was written.
- ``MANIFEST.txt`` names ``fa19610``, the head of the work tree when it was written. The build
  began at ``2204438``, and four commits landed while it ran. Of the hand-off only the export
  session changed between the two (``flow/handoff_export.tcl`` and its Makefile rule), whose
  netlist writer moved unchanged into ``flow/logic_netlist.tcl`` after the netlist had been
  written. The set should therefore equal what ``fa19610`` builds, but no run has built it from a
  fixed checkout.
- Why the trees hold 51 buffers fewer with 101 more sinks, and why the router reads the
  clock-gating check of ``u_rsp.u_beat0_gate.u_icg`` 3.5 ps tighter than sign-off, were not
  examined.
- The read-back counts the spare outputs among the drivers without a load and does not tell them
  apart from the logic's own. The spare report of the final layout is the check that every spare
  output is open.
- The hand-off's ``views/`` still carry the kit's condition on the clock gates, as in handoff-4.
