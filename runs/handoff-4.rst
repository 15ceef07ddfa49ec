=========
handoff-4
=========

Release 1.4's layout handed off again with the extraction and the reading of the clock gates that
sign-off uses. Release 1.4 left two hand-off items open (handoff-3). On OpenROAD the clock ports
read a negative slack in ``shift``, and the hand-off SPEF held about 8% more wire capacitance than
sign-off's extraction. Both came from reading the layout otherwise than sign-off does.

The run copied release 1.4's final DEF, GDS, chain list, clock-layer report and views into the
build folder (``build/rel14``) and ran

.. code-block:: text

   make -f build/Makefile.handoff4 handoff handoff-check HANDOFF_LAYOUT=build/rel14/layout VIEWS=build/rel14/views \
     HANDOFF=build/h4/handoff HANDOFF_WORK=build/h4/handoff_work THREADS=4

at ``9ea05db`` in 745 s. ``build/Makefile.handoff4`` is the Makefile with the extraction rule of
``flow/handoff_extract.tcl`` in place of the router's, because the rule was not yet in the
Makefile. The read-back passed every part:

.. code-block:: text

   spef: every net with a load annotated; 249 drivers without a load have no wire
   sdc shift SS_aged: read alone on the netlist and SPEF, worst setup 5650.135 ps, worst hold 34.208 ps; counts from clk u_staging.entry_tag_q[7][5]$_DFFE_PP_/CLK, 314.758 late, 268.282 early; ctl_clk u_regs.g_window[1].limit_high_q[12]$_DFF_P_/CLK, 311.902 late, 264.478 early; 9667 registers clocked on both edges
   sdc shift SS_aged: 3760 port slacks on sign-off's timer, alone less with the project's constraints, largest on an input -0.000 ps (scan_in[14] late fall), on an output +0.002 ps (s_axil_rdata[29] late fall), on a clock port +0.000 ps (ctl_clk late rise)
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: none
   HANDOFF CHECK PASSED

Clock ports in shift
====================

On the release set, an OpenROAD session with the netlist, the SPEF and
``sdc/margam_te_shift_SS_aged.sdc`` found no path through ``clk`` (``report_checks -through [get_ports
clk]`` gave "No paths found"), while the port's slack read -176.840 ps and the design's worst setup
+5,647.226 ps. We walked the tree from the port along the worst pin slack and came to the first
clock gate, whose plain clock arc the timer disables under the constant that ``scan_en`` puts on
``SE``:

.. code-block:: text

   DEPTH 5 net clknet_leaf_2_clk loads 3 worst load u_rsp.u_beat1_gate.u_icg/CLK (ICGx1_ASAP7_75t_R) slack -176.839722 -5184.729004 arrival r 176.839722 f 5184.729004
      out u_rsp.u_beat1_gate.u_icg/GCLK slack INF -5214.025879 arrival r -INF f 5214.025879
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 27.55:30.02
     v -> v 25.90:28.22
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 25.62:27.90

No constraint gives a required time there. The slack at the gate's clock pin, and so at the port,
is the rise arrival with its sign changed, because the rise goes no further. All 45 gates pass only
the fall in ``shift``, so 4,209 of the 9,667 registers had no rising clock and their paths went
untimed on OpenROAD. The router passes the rise, and its +5,647.373 ps is the worst path of
``clk``.

Sign-off's run folder holds its own copies of the kit's SEQ libraries, in which the condition
``(ENA) + (!ENA * SE)`` is taken off each gate's fall arc, so sign-off times those registers. The
stand-alone constraints therefore agreed with the project's on the same timer, and the router's
figure was right. The read-back had compared a path slack on the router with a clock-pin slack on
OpenROAD, and it read the libraries otherwise than sign-off. The constraint sessions shared that
reading. In ``shift`` the mean clock arrival then left out the gated registers, and every corner
counted from another register than in ``func``.

``scripts/handoff_liberty.py`` now writes copies of a corner's libraries with the same change,
byte for byte equal to sign-off's for the twelve SEQ libraries of the four corners. The constraint
sessions and the read-back's OpenROAD sessions read them, and every read-back session counts the
registers that miss an edge of their clock. Run on the release set at ``SS_aged``, the new
read-back fails that set:

.. code-block:: text

   python3 scripts/check_handoff.py --handoff build/rel14/handoff --def build/rel14/layout/final.def --work build/before_check/work \
     --corners SS_aged --libs 'SS_aged=build/rel14/views/SS_aged/*.lib' --timer $(PNR) --jobs 4 --only sdc

   FAULT sdc: SS_aged shift: margam_te_shift_SS_aged.sdc counts clk from u_result.queue[2][19]$_DFFE_PP_/CLK, sign-off's timer from u_step.compared_pointer_q[34]$_DFFE_PP_/CLK
   FAULT sdc: SS_aged shift ctl_clk late rise: slack 5730.433 alone, 5734.386 ps with the project's constraints, -3.953 against -1.000 to +1.000
   HANDOFF CHECK FAILED

In handoff-4 both timers read the worst path at the clock ports. ``clk`` at ``SS_aged`` in
``shift`` has +5,650.136 ps on OpenROAD and +5,650.280 ps on the router, on the path from
``u_request.u_request_skid.out_data_q[16]`` to ``scan_out[13]``. The path is required at
6,284.758 ps by the stand-alone ``-max`` output delay of 3,685.242 ps (the 4,000 ps budget less the
reference register's late arrival).

Parasitics
==========

We compared the router's extraction, with the platform's rules, corner and cut resistances, with
sign-off's ``SS_aged.spef`` of the release run. Below the header the router's extraction is byte
for byte release 1.4's hand-off SPEF.

.. code-block:: text

   python3 scripts/spef_compare.py build/h4/handoff_work/router.spef build/h4/handoff/margam_te.spef --labels router hand-off \
     --def build/rel14/layout/final.def

   nets     count |             total, fF  ratio |          ground, fF |        coupling, fF |  resistance, kohm
   all      62439 |   105541.0    97814.2 1.0790 |   68394.4   40223.5 |   37146.6   57590.7 |  21799.4  22174.2
   clock      788 |     2793.6     2468.3 1.1318 |    2580.8    1786.4 |     212.8     681.8 |    896.2    916.2
   port       936 |     1395.7     1329.9 1.0494 |     980.9     749.7 |     414.8     580.3 |    283.8    286.3
   signal   60715 |   101351.7    94016.0 1.0780 |   64832.7   37687.4 |   36519.0   56328.6 |  20619.4  20971.6
   capacitance per routed um, fitted over the nets in both, aF: M2 244.1 against 197.9, M3 180.5 against 164.6, M4 183.3 against 171.3, M5 203.8 against 190.2, M6 153.9 against 151.8, M7 204.7 against 213.8

The rules file, process corner and cut resistances are the same in both, and the resistance agrees
within 1.7%, so the difference lies in the router's extractor. It grounds most of the coupling and
carries more capacitance per um on M2 to M5. ``flow/handoff_extract.tcl`` extracts on OpenROAD with
sign-off's settings. On the release DEF its SPEF equals sign-off's below the five header lines
(``cmp`` of the two with the header cut), and so does the hand-off SPEF of handoff-4.

Figures
=======

.. list-table:: Worst slack on OpenROAD under the stand-alone constraints, setup and hold, ps
   :header-rows: 1

   * - corner, mode
     - release 1.4 set
     - handoff-4
     - sign-off's record of release 1.4
   * - ``SS_aged``, ``func``
     - 57.651, 36.379
     - 65.608, 34.208
     - 65.608, 34.207
   * - ``FF``, ``func``
     - 232.203, 15.098
     - 231.127, 12.690
     - 231.127, 12.690
   * - ``SS_aged``, ``shift``
     - 5,647.226, 36.689
     - 5,650.135, 34.208
     - 5,650.135, 34.207
   * - ``FF``, ``shift``
     - 5,811.267, 16.331
     - 5,811.374, 12.690
     - 5,811.374, 12.690

Each of the sixteen worst slacks of the read-back agrees with sign-off's record within 0.001 ps,
and at every corner and in both modes the stand-alone files count from the registers that
sign-off's ``effective.sdc`` names. The router's reports read 65.2 ps of setup at ``SS_aged`` in
``func`` (54.3 ps in handoff-3) and 12.7 ps of hold at ``FF`` (14.6 ps).

Not examined or not run
=======================

- At the time of this run the extraction rule was only a snippet for the Makefile's hand-off
  section, so ``make handoff`` still shipped the router's SPEF. The rule landed in ``2204438``,
  and handoff-5 is the first hand-off made with it.
- The hand-off's ``views/`` are the derived views as the flow reads them, with the kit's condition
  on the clock gates. A consumer that times ``shift`` on OpenSTA must change them as the
  integration notes say.
- Which setting of the router's extractor gives the extra capacitance was not looked into.
- The release set was read again with the new check at ``SS_aged`` only.
- ``tests/test_views.py`` was not run against the views in this build folder, since it looks for
  ``build/views``. The other tests passed.
