=========
handoff-7
=========

The hand-off set of release 1.6. Its layout is mend-layout-11 (``final.def`` sha256 ``c003cdf4``,
70,519 placed cells), release 1.5's flow with the RTL mends of reset entry and time-out take-over,
laid out again with the lower density in the register unit's channel (run mend-layout).

The set was written and read back by ``make handoff handoff-check THREADS=4`` in the main work
tree. The two targets took 735 s (12 min 15 s, 1,401 s of user time), about 500 s for the set and
235 s for the read-back by the files' times, against 782 s in handoff-6. ``MANIFEST.txt`` lists
110 files built from ``45f97d1`` with ``-dirty``. The read-back passed every part but the models:

.. code-block:: text

   gds: top margam_te, 274.860 x 137.430 um, 247 cells of the netlist present; without layout in the kit: fakeram7_64x256, fakeram_256x128, fakeregfile_128x64
   lef: size 274.86 x 137.43 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   link: 70529 instances and 72241 nets against the kit's and the macros' LEF and Liberty
   spef: every net with a load annotated; 1362 drivers without a load have no wire
   sdc func SS_aged: read alone on the netlist and SPEF, worst setup 63.013 ps, worst hold 40.308 ps; counts from clk u_staging.staged_pointers[274]$_DFF_P_/CLK, 323.906 late, 277.242 early; ctl_clk u_regs.g_hold[22].word_q[30]$_DFFE_PP_/CLK, 331.395 late, 284.242 early; 9769 registers clocked on both edges
   sdc func SS_aged: 3760 port slacks on sign-off's timer, alone less with the project's constraints, largest on an input +0.000 ps (mem_rsp_data[64] early fall), on an output -0.000 ps (host_res_value[16] early rise), on a clock port +0.000 ps (clk late rise)
   liberty func SS_aged: 3728 port slacks against flat timing; model minus flat, largest on an input -14.788 ps (s_axil_arvalid early rise, tolerance 1.112), on an output -0.721 ps (mem_req_addr[21] late fall, tolerance 4.898); least margin -13.676 ps (s_axil_arvalid early rise)
   FAULT liberty: SS_aged func s_axil_arvalid early rise: model slack 74.760, flat 89.549 ps, -14.788 against a tolerance of 1.112
   FAULT liberty: SS_aged shift s_axil_wvalid early rise: model slack 105.839, flat 111.367 ps, -5.528 against a tolerance of 1.189
   FAULT liberty: SS_aged shift s_axil_bready early rise: model slack 150.355, flat 152.060 ps, -1.705 against a tolerance of 1.081
   FAULT liberty: 8 more
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: liberty
   HANDOFF CHECK FAILED

The log prints 20 of the 28 faults. The other eight, read from the flat and model figures in
``build/handoff_work/check``, complete the table below, FF included.

Read-back against handoff-6
===========================

.. list-table::
   :header-rows: 1

   * - read-back figure
     - handoff-6
     - handoff-7
   * - cell masters of the netlist in the GDS
     - 256
     - 247
   * - instances, nets
     - 60,487, 62,184
     - 70,529, 72,241
   * - drivers without a load
     - 1,353 (1,111 spare outputs)
     - 1,362 (1,111 spare outputs)
   * - registers clocked on both edges
     - 9,768
     - 9,769
   * - nets in the SPEF, clock nets among them
     - 61,943, 708
     - 71,990, 815
   * - buffers and inverters between the scan flops
     - 4,015
     - 12,238
   * - port slacks on each timer, model slacks
     - 3,760, 3,728
     - 3,760, 3,728

The one register more is the one that the mends add (``diverted_q``). The scan chains hold the same
580 or 581 flops on ``clk`` and 761 on ``ctl_clk``. The abstract keeps 50 straps of each supply on
M9, and the clock-layer report reads "no trunk wire below M5" (6,784.52 um on M5 and above, 29.21
um of pin access below it, 249 trunk nets and 566 leaf nets). Of the 10,042 instances more than in
handoff-6, the netlist names 12,932 ``rebuffer`` and 11,332 ``load_slew`` cells. Release 1.5's
netlist is not kept, so the counts cannot be split by cause here.

Reference registers and worst slacks
====================================

Each register is the one that sign-off's ``effective.sdc`` names at that corner and mode in the
slack run of mend-layout-11 (``signoff run signoff/margam_te_1ghz.toml --only slack,electrical``),
on a ``final.def`` that differs from this one only in a header comment line.

.. list-table:: Reference registers as sign-off reads the constraints, both modes, clock arrival late and early, ps
   :header-rows: 1

   * - corner
     - clock
     - handoff-6
     - handoff-7
   * - ``SS_aged``
     - ``clk``
     - ``u_step.compared_pointer_q[17]``, 311.889, 267.426
     - ``u_staging.staged_pointers[274]``, 323.906, 277.242
   * - ``SS_aged``
     - ``ctl_clk``
     - ``u_regs.g_hold[13].word_q[2]``, 308.349, 262.155
     - ``u_regs.g_hold[22].word_q[30]``, 331.395, 284.242
   * - ``SS``
     - ``clk``
     - ``u_staging.entry_intact_q[14]``, 296.113, 252.885
     - ``spare_c076_flop``, 306.275, 263.909
   * - ``SS``
     - ``ctl_clk``
     - ``u_regs.g_window[2].base_high_q[6]``, 292.395, 248.158
     - ``u_regs.g_hold[5].word_q[20]``, 313.629, 269.996
   * - ``TT``
     - ``clk``
     - ``u_step.decided_value_q[16]``, 219.511, 189.805
     - ``u_request.start_out_address_q[30]``, 229.325, 197.186
   * - ``TT``
     - ``ctl_clk``
     - ``u_regs.g_hold[20].word_q[20]``, 217.019, 185.531
     - ``u_regs.g_hold[8].word_q[26]``, 234.205, 201.916
   * - ``FF``
     - ``clk``
     - ``u_step.compared_state_q[49]``, 177.321, 153.543
     - ``u_rsp.buffer_q[0][239]``, 185.292, 160.282
   * - ``FF``
     - ``ctl_clk``
     - ``u_regs.g_hold[3].word_q[22]``, 174.028, 150.780
     - ``u_regs.g_hold[14].word_q[22]``, 189.032, 163.557

The mean arrival over the registers at ``SS_aged`` is 300.6 ps on ``clk`` and 307.8 ps on
``ctl_clk``, 10.9 ps and 22.6 ps later than in handoff-6. At ``SS`` the ``clk`` budgets count from
one of the 101 spare flops on the trees. On the router each clock counts
from a register within 1.38 ps of sign-off's arrivals (``ctl_clk`` at ``SS``). At ``FF`` the router
picks sign-off's own ``ctl_clk`` register.

.. list-table:: Worst slack on OpenROAD under the stand-alone constraints, setup and hold, ps
   :header-rows: 1

   * - corner, mode
     - handoff-6
     - handoff-7
     - sign-off, mend-layout-11
   * - ``SS_aged``, ``func``
     - 56.650, 44.050
     - 63.013, 40.308
     - 63.013, 40.308
   * - ``SS``, ``func``
     - 89.282, 41.383
     - 84.002, 37.626
     - 84.002, 37.626
   * - ``TT``, ``func``
     - 180.816, 26.967
     - 173.382, 25.872
     - 173.383, 25.872
   * - ``FF``, ``func``
     - 227.184, 14.963
     - 223.344, 13.549
     - 223.345, 13.550
   * - ``SS_aged``, ``shift``
     - 5,611.054, 44.050
     - 5,674.867, 40.308
     - 5,674.867, 40.308
   * - ``SS``, ``shift``
     - 5,631.202, 41.383
     - 5,688.343, 37.626
     - 5,688.342, 37.626
   * - ``TT``, ``shift``
     - 5,734.946, 26.967
     - 5,772.302, 25.872
     - 5,772.302, 25.872
   * - ``FF``, ``shift``
     - 5,794.793, 14.963
     - 5,816.527, 13.549
     - 5,816.526, 13.550

Each of the sixteen agrees with sign-off's ``sta.tsv`` within 0.001 ps. Stand-alone less project
slack on sign-off's timer is at most 0.002 ps at any port (``host_res_value[47]`` at ``TT`` in
``shift``). On the router the outputs read up to 32.54 ps less under the project's constraints
(``host_res_hops[1]`` at ``SS_aged`` in ``func``), and every difference lies within its span.

.. list-table:: Worst slack of the hand-off reports, router, project's constraints, ps
   :header-rows: 1

   * - report
     - handoff-6, ``func`` and ``shift``
     - handoff-7, ``func`` and ``shift``
   * - setup, ``SS_aged``
     - 56.4, 5,578.2
     - 59.3, 5,674.9
   * - hold, ``SS``
     - 41.4, 41.4
     - 37.7, 37.7
   * - hold, ``FF``
     - 14.6, 14.6
     - 13.4, 13.4

The setup report in ``func`` and the hold report at ``FF`` name sign-off's worst paths, from
``mem_rsp_tag[6]`` to ``u_rsp.shadow_seen_q[1]`` and from ``host_cmd_key[27]`` to
``u_host.u_command_skid.spare_data_q[41]``. In ``shift`` the two timers read the clock ports within
0.05 ps of each other at every corner under the stand-alone constraints. In ``func`` at ``SS_aged``
``clk`` reads 70.1 ps on OpenROAD and 69.6 ps on the router, and ``ctl_clk`` 110.7 ps and 110.6 ps.

Parasitics
==========

The hand-off SPEF equals the ``SS_aged.spef`` of mend-layout-11's slack run but for its date line
(``cmp`` of the two with the first three lines cut).

.. code-block:: text

   python3 scripts/spef_compare.py build/handoff_work/router.spef build/handoff/margam_te.spef --def build/layout/final.def

   nets: 71994 in first, 71990 in second, 71990 in both
   only in first: 4 nets, 0.0 fF, such as s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   nets     count |             total, fF  ratio |          ground, fF |        coupling, fF |  resistance, kohm
   all      71990 |   105862.9    97882.5 1.0815 |   70466.2   40919.7 |   35396.7   56962.8 |  22729.9  23125.5
   clock      815 |     2959.2     2634.7 1.1231 |    2751.2    1911.2 |     208.0     723.6 |    938.9    959.7
   port       936 |      990.3      932.5 1.0620 |     758.4     581.7 |     231.9     350.7 |    235.4    237.6
   signal   70239 |   101913.4    94315.3 1.0806 |   66956.6   38426.8 |   34956.8   55888.5 |  21555.6  21928.1
   capacitance per routed um, fitted over the nets in both, aF: M2 236.9 against 191.2, M3 179.9 against 164.2, M4 186.2 against 173.8, M5 200.5 against 186.9, M6 146.7 against 145.5, M7 198.1 against 208.2

The router's extraction holds 8.2% more wire capacitance than the hand-off SPEF, against 7.9% in
handoff-6, with the same pattern by class and layer, and its resistance is 1.7% lower. The port
nets carry a quarter less capacitance than in handoff-6 (932.5 fF against 1,258.9 fF).

Models
======

Every fault is an early check at an input of the register unit, and in every one the model gives
less hold slack than flat timing (model less flat slack, ps, tolerance 1.08 to 1.24 ps):

.. list-table::
   :header-rows: 1

   * - port, side, modes
     - ``SS_aged``
     - ``SS``
     - ``TT``
     - ``FF``
   * - ``s_axil_arvalid``, early rise, both
     - -14.79
     - -14.10
     - -10.12
     - -7.77
   * - ``s_axil_arvalid``, early fall, both
     - -4.86
     - -4.64
     - -2.91
     - -1.96
   * - ``s_axil_wvalid``, early rise, ``shift``
     - -5.53
     - -3.78
     - -3.57
     - -2.49
   * - ``s_axil_wvalid``, early fall, ``shift``
     - -3.72
     - -3.55
     - -2.28
     - -1.66
   * - ``s_axil_bready``, early rise, ``shift``
     - -1.71
     - -1.61
     - -1.41
     - -1.13

All other slacks agree within tolerance. The largest output difference is -0.74 ps
(``mem_rsp_ready`` at ``SS``). The port nets' wire delay reaches 1.8 ps at the inputs and 7.0 ps at
the outputs, and the port slews lie between 5.6 and 31.0 ps.

We traced the faults at ``SS_aged`` in sessions of the router on copies of the final DEF, the
hand-off SPEF and the model constraints. Each wrote a model as ``flow/handoff_model.tcl`` does and
read the port slacks as the read-back does, with one change at a time applied to both.

``s_axil_arvalid`` has one load. Its worst hold path runs through ``input680`` and
``rebuffer137624``, into ``_73559_`` (``AO331x1_ASAP7_75t_R``) at B2, through ``_73560_``
(``INVx1``) and into ``_73561_`` (``AO32x1``) at B2, and ends at ``u_regs.arready_q``. Flat timing
gives it 89.549 ps rising and 91.012 ps falling (through ``_73561_`` A1). The port reaches 14 more
registers (``u_regs.state[0]`` to ``[3]`` and ``u_regs.read_index[0]`` to ``[9]``), the nearest at
107.5 ps. The results:

- Flat timing, stepped over nine index points of the model's tables, gives the func model's hold
  tables of ``s_axil_wvalid`` and ``s_axil_bready`` to the digit. For ``s_axil_arvalid`` every
  entry of the model lies 14.85 ps (rise) and 4.92 ps (fall) above, whatever the clock and data
  slew.
- With ``_73560_`` disabled in the model session, the first entry of the port's rising table drops
  from 199.45 ps to 186.38 ps, so the model's worst path runs through that inverter, as flat
  timing's does.
- With the delay of ``_73559_`` from B2 to Y fixed at 40 ps in both sessions, model and flat
  agree within 0.01 ps. Fixing ``_73560_``, ``_73561_`` or the hold check of ``u_regs.arready_q``
  instead leaves the offset. The model writer thus times that one arc at
  about 24 ps rising and 35.5 ps falling, where flat timing takes 39.05 ps and 40.45 ps (the
  fastest of the cell's conditional arcs, 41.1 ps and 42.6 ps, under the early derate of 0.95).
- The offset stays with ``_73559_`` replaced by the L and SL versions of the cell (11.4 ps and
  10.0 ps rising). It does not move with the cell's A3 taken off the net that it shares with A2,
  nor with the arc from C, the fastest of the cell at 25.2 ps, disabled (0.15 ps). Flat timing is
  the same with or without the case analysis, and the model is the same in both modes.

The models of ``s_axil_wvalid`` and ``s_axil_bready`` fail in ``shift`` only, while flat timing is
the same in both modes. Their shift hold tables lie above the func ones by up to 5.58 ps and 1.77
ps at ``SS_aged`` (elsewhere the two modes differ only at the reset ports and by at most 0.21 ps).
Without the case analysis on ``scan_en`` the shift model session writes the func tables of both
ports, and without the one on ``test_mode`` it writes the same shift tables. That is the fault of
the router's model writer under a constant on a scan enable pin that failed handoff-2 at
``mem_req_ready``. With the hold check of ``u_regs.bvalid_q`` fixed at 5 ps in both sessions, the
shift model of ``s_axil_bready`` equals flat timing. For ``s_axil_wvalid`` the path is the one into
``u_regs.wready_q`` (through ``_68547_``, an ``OA21x2``, at B, and ``_73119_``, an ``AO32x1``, at
A3). Disabling ``_73119_`` gives the shift model the func rising table, and fixing the delay of
``_68547_`` from B to Y brings it within 0.87 ps of flat timing.

The RTL mends change no input path of the register unit. They gate AWREADY, WREADY, ARREADY, BVALID
and RVALID with the unit's reset after their flops. What differs is the logic that synthesis and
the layout put on these paths. The faults lie in the model writer's timing of that logic, and the
models err on the safe side at these ports. The tolerance and the check stay as they are, so
the read-back stays failing.

Not examined or not run
=======================

- Why the model writer times the B2 arc of ``_73559_`` about 15 ps short is not settled.
  ``s_axil_awvalid`` reaches the same cell, but its worst hold path lies elsewhere and its model
  reads within tolerance.
- Release 1.5's netlist is not kept, so whether handoff-6 had the same cells on these paths was not
  checked. The 10,042 instances more than in handoff-6 come from the placement stage's setup
  repair, which on this layout buffered after its sizing pass left 25 endpoints short
  (runs/mend-layout.rst).
- The comparison with sign-off is with mend-layout-11's slack run, which ran the slack and
  electrical groups only. No whole sign-off of this layout had finished when this record was
  written.
- The manifest does not say which uncommitted changes the work tree held. ``45f97d1`` differs from
  ``78a9e55`` in the design review only, and the layout is mend-layout-11's. No run has
  built the set from a fixed checkout.
- The abstract was not compared with handoff-6's, whose file was overwritten by this run.
- The hand-off's ``views/`` still carry the kit's condition on the clock gates, as in handoff-4 to
  handoff-6.
