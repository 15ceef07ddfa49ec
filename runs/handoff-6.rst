=========
handoff-6
=========

The hand-off set of release 1.5. Its layout is trial-spares-4 (commit ``d58a040``, ``final.def``
sha256 ``2fc2c1ef``, 60,477 placed cells), release 1.4's netlist with 101 spare clusters laid out
with the register files' via stacks 4 cuts wide and the hold stage's slew repair (run
trial-spares). It replaces the set of handoff-5, whose layout trial-spares-2 was superseded before
release.

The set was written and read back by ``make handoff handoff-check THREADS=4`` in the main work
tree, with the SPEF from sign-off's extraction and the clock gates read as sign-off reads them. The
two targets took 782 s (13 min 2 s), about 570 s for the set and 215 s for the read-back by the
files' times, against 811 s in handoff-5 and 745 s in handoff-4. ``MANIFEST.txt`` lists 110 files
built from ``c034df0``. The read-back passed every part:

.. code-block:: text

   gds: top margam_te, 274.860 x 137.430 um, 256 cells of the netlist present; without layout in the kit: fakeram7_64x256, fakeram_256x128, fakeregfile_128x64
   lef: size 274.86 x 137.43 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   link: 60487 instances and 62184 nets against the kit's and the macros' LEF and Liberty
   spef: every net with a load annotated; 1353 drivers without a load have no wire
   sdc func SS_aged: read alone on the netlist and SPEF, worst setup 56.650 ps, worst hold 44.050 ps; counts from clk u_step.compared_pointer_q[17]$_DFFE_PP_/CLK, 311.889 late, 267.426 early; ctl_clk u_regs.g_hold[13].word_q[2]$_DFFE_PP_/CLK, 308.349 late, 262.155 early; 9768 registers clocked on both edges
   sdc func SS_aged router: counts from clk u_tower.entry_data_q[290]$_DFF_P_/CLK, 312.897 late, 266.132 early; ctl_clk u_regs.g_hold[11].word_q[15]$_DFFE_PP_/CLK, 308.330 late, 262.181 early; largest on an input +1.294 ps (host_cmd_key[0] early fall), on an output +32.951 ps (host_cmd_ready late fall), on a clock port +0.000 ps (clk late rise); least margin to its span 1.000 ps (rst_n late fall)
   sdc shift SS: 3760 port slacks on sign-off's timer, alone less with the project's constraints, largest on an input -0.001 ps (host_cmd_key[100] late rise), on an output +0.002 ps (s_axil_rdata[24] late rise), on a clock port -0.000 ps (clk late rise)
   liberty func SS_aged: 3728 port slacks against flat timing; model minus flat, largest on an input +1.470 ps (s_axil_wdata[18] late fall, tolerance 4.977), on an output -0.719 ps (host_res_hops[11] late fall, tolerance 2.614); least margin 0.825 ps (mem_req_addr[9] late fall)
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: none
   HANDOFF CHECK PASSED

The abstract is byte for byte handoff-4's, so the die, the 942 pins and the 50 supply straps of
each net are release 1.4's, and the derived views are the same files (same ``manifest.json``). The
scan description holds the same 16 chains with the same flops in the same order as handoff-4, 580
or 581 flops on ``clk`` and 761 on ``ctl_clk``, and only the count of buffers and inverters
between the flops differs (4,015 against 3,965). The clock-layer report reads "no trunk wire below
M5" (6,269.04 um on M5 and above, 24.73 um of pin access below it, 242 trunk nets and 466 leaf
nets).

Read-back against handoff-4 and handoff-5
=========================================

The set of handoff-5 in ``build/handoff`` was overwritten by this run. Its netlist is compared
here by way of trial-spares-2's final netlist, which has the same 60,816 instances and 255
masters. Every count that moved has its cause in the spares or in the new layout:

.. list-table::
   :header-rows: 1

   * - read-back figure
     - handoff-4
     - handoff-5
     - handoff-6
     - cause
   * - cell masters of the netlist in the GDS
     - 253
     - 255
     - 256
     - against handoff-5, 7 masters in (``AO31x2`` R and SL, ``NAND3x1`` R and SL, ``NOR3x1`` SL,
       ``OA221x2`` R, ``OR5x2`` R) and 6 out (``AOI221x1`` L, ``CKINVDCx16`` and ``CKINVDCx20``
       SL, ``INVx13`` SL, ``NAND3x2`` SL, ``OA331x2`` SL) with the new layout's sizing
   * - instances
     - 59,870
     - 60,816
     - 60,487
     - 1,212 spares since handoff-4, and against handoff-5 329 cells fewer in the logic (337
       fewer ``HB`` cells, 129 fewer ``BUFx``, 137 more of other kinds, 67 of them inverters)
   * - nets
     - 62,688
     - 62,523
     - 62,184
     - 101 tie nets since handoff-4, and against handoff-5 339 fewer with the cells
   * - drivers without a load
     - 249
     - 1,360
     - 1,353
     - 1,111 spare outputs since handoff-4, and 7 unused adder carries fewer than in handoff-5
   * - registers clocked on both edges
     - 9,667
     - 9,768
     - 9,768
     - 101 spare flops on the trees
   * - port slacks on each timer, model slacks
     - 3,760, 3,728
     - 3,760, 3,728
     - 3,760, 3,728
     - 

Most of the cells that went are hold buffers. The hold repairs of trial-spares-4 found 1,837
endpoints below their margin at the tree stage and inserted 1,467 buffers there and 718 after
global routing, where trial-spares-2 found 2,036 and inserted 1,745 and 853 (the logs of
``make final`` of the two layouts). The hold stage on the routed database added 386 cells against
411.

The list of unannotated drivers (``build/handoff_work/check/unannotated.txt``) holds the 1,111
spare outputs, 11 in each of 101 clusters, and 242 of the logic: the four unread address bits, the
227 unread macro data bits of handoff-5, bit for bit, and 11 unused adder carries in place of 18.
The setup repair after detailed placement rebuilt 201 cones of logic on this placement, where it
rebuilt none on trial-spares-2 (the logs of ``make final``), and took 9 of the 26 full adders out
with them. Eight of those were among handoff-5's unused carries. The carry of ``_61689_`` lost its
loads in the same step and is written open, like the spare outputs, so it has no net. The netlist
therefore has 241 nets without a SPEF entry (62,184 linked less 61,943 in the SPEF) for 242
drivers, where handoff-5 had 249 for 249.

The new trees have 639 buffers (474 leaf buffers) against 674 (529) on trial-spares-2 and 725
(560) in release 1.4, for the same 9,768 sinks, and the SPEF has 708 clock nets against 739 and
788. The mean arrival over the registers at ``SS_aged`` is 289.7 ps on ``clk`` and 285.2 ps on
``ctl_clk``, against 283.1 and 271.3 ps in handoff-5 and 291.5 and 288.2 ps in handoff-4, so every
reference register moved again:

.. list-table:: Reference registers as sign-off reads the constraints, both modes, clock arrival late and early, ps
   :header-rows: 1

   * - corner
     - clock
     - handoff-5
     - handoff-6
   * - ``SS_aged``
     - ``clk``
     - ``u_tower.key_copy_q[3][22]``, 306.854, 259.358
     - ``u_step.compared_pointer_q[17]``, 311.889, 267.426
   * - ``SS_aged``
     - ``ctl_clk``
     - ``u_regs.g_hold[11].word_q[13]``, 292.568, 250.066
     - ``u_regs.g_hold[13].word_q[2]``, 308.349, 262.155
   * - ``SS``
     - ``clk``
     - ``u_result.queue[1][46]``, 289.537, 247.215
     - ``u_staging.entry_intact_q[14]``, 296.113, 252.885
   * - ``SS``
     - ``ctl_clk``
     - ``u_regs.g_hold[20].word_q[27]``, 276.937, 237.055
     - ``u_regs.g_window[2].base_high_q[6]``, 292.395, 248.158
   * - ``TT``
     - ``clk``
     - ``u_host.in_flight_q[52]``, 216.713, 185.895
     - ``u_step.decided_value_q[16]``, 219.511, 189.805
   * - ``TT``
     - ``ctl_clk``
     - ``u_regs.g_hold[20].word_q[4]``, 204.004, 175.763
     - ``u_regs.g_hold[20].word_q[20]``, 217.019, 185.531
   * - ``FF``
     - ``clk``
     - ``u_host.in_flight_q[49]``, 176.214, 151.859
     - ``u_step.compared_state_q[49]``, 177.321, 153.543
   * - ``FF``
     - ``ctl_clk``
     - ``u_regs.g_window[1].base_low_q[22]``, 162.889, 141.545
     - ``u_regs.g_hold[3].word_q[22]``, 174.028, 150.780

Each register of handoff-6 is the one that sign-off's ``effective.sdc`` names at that corner and
mode in trial-spares-4's slack run on the same ``final.def`` (s15f, ``signoff run
signoff/margam_te_1ghz.toml --only slack,electrical`` into ``build/signoff/s15f``). On the router
each clock counts from another register, within 1.29 ps of sign-off's arrivals (``clk`` early at
``SS_aged``), where handoff-5 had up to 0.43 ps and handoff-4 up to 3.05 ps.

Worst slacks
============

.. list-table:: Worst slack on OpenROAD under the stand-alone constraints, setup and hold, ps
   :header-rows: 1

   * - corner, mode
     - handoff-5
     - handoff-6
     - sign-off, s15f
   * - ``SS_aged``, ``func``
     - 72.083, 39.367
     - 56.650, 44.050
     - 56.650, 44.050
   * - ``SS``, ``func``
     - 110.378, 38.282
     - 89.282, 41.383
     - 89.282, 41.383
   * - ``TT``, ``func``
     - 194.610, 24.930
     - 180.816, 26.967
     - 180.816, 26.967
   * - ``FF``, ``func``
     - 232.663, 16.408
     - 227.184, 14.963
     - 227.184, 14.963
   * - ``SS_aged``, ``shift``
     - 5,632.275, 39.367
     - 5,611.054, 44.050
     - 5,611.054, 44.050
   * - ``SS``, ``shift``
     - 5,649.223, 38.282
     - 5,631.202, 41.383
     - 5,631.202, 41.383
   * - ``TT``, ``shift``
     - 5,745.092, 24.930
     - 5,734.946, 26.967
     - 5,734.946, 26.967
   * - ``FF``, ``shift``
     - 5,799.736, 16.408
     - 5,794.793, 14.963
     - 5,794.794, 14.963

Each of the sixteen worst slacks agrees with sign-off's within 0.001 ps. Stand-alone less project
slack on sign-off's timer is at most 0.002 ps at any port (``s_axil_rdata[24]`` at ``SS`` in
``shift``). On the router the outputs read up to 32.95 ps less under the project's constraints
(``host_cmd_ready`` at ``SS_aged`` in ``func``, 34.03 ps in handoff-5), and the inputs up to
1.29 ps more (``host_cmd_key[0]``, early fall at ``SS_aged``), the difference of the two
registers' early arrivals. Every difference lies within its span.

The router's reports, under the project's constraints:

.. list-table:: Worst slack of the hand-off reports, ps
   :header-rows: 1

   * - report
     - handoff-5, ``func`` and ``shift``
     - handoff-6, ``func`` and ``shift``
   * - setup, ``SS_aged``
     - 68.6, 5,598.4
     - 56.4, 5,578.2
   * - hold, ``SS``
     - 36.8, 36.8
     - 41.4, 41.4
   * - hold, ``FF``
     - 16.4, 16.4
     - 14.6, 14.6

The worst setup path in ``func`` is the one that sign-off names, from ``u_rsp.read_pointer_q`` to
``u_rsp.buffer_ready_q``. The hold report at ``FF`` names sign-off's worst hold path too, from
``host_cmd_key[74]`` to ``u_host.u_command_skid.spare_data_q[88]``. The router reads it 0.40 ps
tighter, 0.34 ps of that because it counts the input from its own register's early arrival.

Clock ports
===========

In ``shift`` both timers read the worst path of each clock at its port, within 0.11 ps of each
other at every corner (stand-alone constraints, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, handoff-5, OpenROAD and router
     - ``clk``, handoff-6, OpenROAD and router
     - ``ctl_clk``, handoff-5, OpenROAD and router
     - ``ctl_clk``, handoff-6, OpenROAD and router
   * - ``SS_aged``
     - 5,632.276, 5,632.401
     - 5,611.053, 5,611.158
     - 5,730.332, 5,730.311
     - 5,731.253, 5,731.227
   * - ``SS``
     - 5,649.224, 5,649.300
     - 5,631.202, 5,631.254
     - 5,741.581, 5,741.567
     - 5,743.061, 5,743.048
   * - ``TT``
     - 5,745.094, 5,745.094
     - 5,734.946, 5,735.005
     - 5,806.964, 5,806.938
     - 5,809.282, 5,809.292
   * - ``FF``
     - 5,799.736, 5,799.733
     - 5,794.793, 5,794.770
     - 5,842.899, 5,842.893
     - 5,845.164, 5,845.203

At ``SS_aged`` the router's setup report in ``shift`` names the path of handoff-4 and handoff-5,
from ``u_request.u_request_skid.out_data_q[16]`` to ``scan_out[13]``, now with an arrival of
670.732 ps. The stand-alone ``-max`` output delay is 3,688.111 ps (4,000 ps less 311.889 ps), so the
path is required at 6,281.889 ps, and the router's +5,611.158 ps at the port is that path.

In ``func`` at ``SS_aged`` the port ``clk`` reads 56.650 ps on OpenROAD and 56.446 ps on the
router, both on the design's worst path above. The clock-gating check of
``u_rsp.u_beat0_gate.u_icg``, which was the worst path of handoff-5 and which the router read
3.5 ps tighter than sign-off, has +88.9 ps at sign-off here (``sta.tsv`` of s15f), so it no longer
sets the port's slack. ``ctl_clk`` reads 158.130 ps on OpenROAD and 153.509 ps on the router in
``func``, 4.6 ps apart.

Parasitics
==========

The comparison ran with ``build`` the main work tree's build folder:

.. code-block:: text

   python3 scripts/spef_compare.py build/handoff_work/router.spef build/handoff/margam_te.spef --def build/layout/final.def

   nets: 61947 in first, 61943 in second, 61943 in both
   only in first: 4 nets, 0.0 fF, such as s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   nets     count |             total, fF  ratio |          ground, fF |        coupling, fF |  resistance, kohm
   all      61943 |   106057.3    98293.0 1.0790 |   68999.4   40721.2 |   37057.9   57571.7 |  21943.3  22321.8
   clock      708 |     2885.6     2563.7 1.1255 |    2653.7    1826.1 |     231.8     737.6 |    916.4    936.8
   port       936 |     1320.7     1258.9 1.0491 |     964.7     744.7 |     356.0     514.2 |    277.1    279.7
   signal   60299 |   101851.1    94470.3 1.0781 |   65380.9   38150.4 |   36470.1   56319.9 |  20749.9  21105.3
   capacitance per routed um, fitted over the nets in both, aF: M2 245.0 against 197.4, M3 177.0 against 161.7, M4 182.4 against 170.3, M5 207.4 against 193.4, M6 150.5 against 148.5, M7 202.1 against 211.4

The router's extraction (first) holds 7.9% more wire capacitance than the hand-off SPEF (second),
against 7.7% on trial-spares-2's layout and 7.9% on release 1.4's, with the same pattern by class
and layer, and its resistance is 1.7% lower. The hand-off SPEF equals sign-off's ``SS_aged.spef``
of s15f but for its date line (``cmp`` of the two with the first three lines cut). The set
therefore carries the parasitics that sign-off timed. The four nets only in the router's file are the unread address
bits.

Models
======

The func and shift models agree with flat timing at every corner, and the two modes give the same
figures to 0.01 ps (model less flat slack, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - handoff-5, inputs, outputs, least margin
     - handoff-6, inputs, outputs, least margin
   * - ``SS_aged``
     - +1.54, -0.67, 1.00
     - +1.47, -0.72, 0.83
   * - ``SS``
     - +1.58, -0.66, 1.01
     - +1.49, -0.71, 0.85
   * - ``TT``
     - +1.49, -0.60, 0.94
     - +1.54, -0.58, 0.91
   * - ``FF``
     - +1.23, -0.56, 0.96
     - +1.26, -0.68, 0.85

The least margin lies at ``mem_req_addr[9]`` at every corner. Its port net carries 0.40 ps of wire,
so its tolerance is 1.40 ps, and at ``SS_aged`` the model reads its late fall 0.58 ps below flat
timing. The largest difference is +1.54 ps (``s_axil_wdata[31]``, late rise at ``TT``, against a
tolerance of 5.12 ps). The port net's wire delay reaches 4.4 ps at the inputs
(``mem_rsp_data[341]``) and 8.5 ps at the outputs (``host_res_value[6]``) in the flat sessions, and
the input slews that replace the driving cells lie between 5.6 and 44.4 ps
(``build/handoff_work/*/slews.txt``).

The shift and func models hold equal tables for ``mem_req_ready`` at every corner, as in
handoff-3 to handoff-5. Compared value by value over every pin of ``build/handoff/liberty``, the
two modes' tables differ at the reset ports by 36 to 208 ps and elsewhere by at most 0.21 ps (the clock tree path tables of
``ctl_clk`` at ``SS_aged``). The same comparison gives 64 to 214 ps and 0.14 ps on the set that
release 1.4 shipped (handoff-3).

Not examined or not run
=======================

- The comparison with sign-off is with trial-spares-4's slack run s15f, which ran the slack and
  electrical groups only. No whole sign-off of this layout had finished when this record was
  written.
- ``MANIFEST.txt`` names ``c034df0``, the head of the work tree when it was written. The set's
  first files were written before ``e12cf09`` was committed, so the build began at ``d58a040``,
  and three commits landed while it ran. They change only documents (``doc/design_review.rst``,
  ``doc/specification.rst``, ``runs/index.rst`` and ``runs/trial-spares.rst``), so the set should
  equal what ``c034df0`` builds, but no run has built it from a fixed checkout.
- Why the trees hold 35 buffers fewer than trial-spares-2's and arrive later (by 14 ps on
  ``ctl_clk`` at ``SS_aged``), which cells took the place of the 9 full adders, and why the two
  timers read ``ctl_clk`` 4.6 ps apart in ``func``, were not examined.
- The read-back counts every open output among the drivers without a load. It does not tell the
  spare outputs from the logic's own, and the open carry of ``_61689_`` passes the same way. The
  spare report of the final layout is the check that every spare output is open.
- The least margin of the models fell from 0.94 ps to 0.83 ps. The interpolation bound behind the
  tolerance was not worked out again after handoff-2.
- The hand-off's ``views/`` still carry the kit's condition on the clock gates, as in handoff-4
  and handoff-5.
