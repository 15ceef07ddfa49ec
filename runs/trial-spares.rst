============
trial-spares
============

The first layouts of release 1.5: release 1.4's RTL, constraints, outline and flow with the spare
stage. Each went through the whole flow (``make final``, 8 threads) and was timed with ``signoff
run signoff/margam_te_1ghz.toml --only slack,electrical`` and more. Release 1.4's figures are
those of trial-53-2 and signoff-7, whose layout is the same as the release's.

trial-spares-1
==============

Commit ``3792e17``: the floorplan script writes 101 grid points (22 in the control band, 22 in
the east strip, 21 in the band between the staging pairs, 36 elsewhere), the hook after the first
global placement makes the clusters, the tree's prepare hook moves 18 spare flops to ``ctl_clk``,
and the repairs keep off the spares. The flow ran in 4 min 30 s.

.. code-block:: text

   [INFO FLW-0942] Spare cells: 101 clusters of 12 cells placed.
   [INFO FLW-0944] Spare flop clocks: 18 spare flops moved to ctl_clk.
   detailed placement: 56343 cells, 8871.0 um2, 10.1% SLVT, utilization at the floorplan 52.98%
     WNS 0.0000 ns (worst slack 0.0555), TNS 0.0000 ns at SS_aged, global placement overflow 0
   global route: [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
   detailed route: 0 violations

Sign-off (``--only slack,electrical,clocks,constrained,structure``, all passed) read +51.2 ps
of setup at ``SS_aged``, against release 1.4's +65.6 ps. The whole loss is in one class:

.. code-block:: text

   59 endpoints below 80 ps, TNS 0.000 ns
      54     51.2 ps  result skid data (host_res_ready): host_res_ready -> u_result.u_skid.spare_valid_q$_DFF_P_/D
       5     61.5 ps  response intake and visits: mem_rsp_tag[1] -> u_rsp.shadow_seen_q[0]$_DFFE_PP_/D

In release 1.4 the same class kept +83.6 ps. The result skid stands in the key column's channel
(x about 116 um) in both layouts, so ``host_res_ready`` crosses the die from the east pins in
both, through four slew buffers. The layout has not moved. The path simply kept what the flow's
repairs leave, because they stop at their 40 ps margin, and release 1.4 had 84 ps there from its
placement alone. The spare clusters in the east strip take 34 um2 of its 2,662 um2 and lie off
the path.

The layout also gained about 2,400 SLVT cells at global route (9.65% SLVT after the tree, 13.29%
after global route; release 1.4 9.28% and 9.22%). The setup repair there met 48 endpoints
below its margin, the worst ``u_rsp.buffer_ready_q`` and the clock gate enable
``u_rsp.u_beat0_gate.u_icg/ENA``, and its finishing pass resized 6,589 cells, 3,152 of them to
another Vt. Release 1.4's pass resized 94. We did not trace why this cone repairs so much more
here. The SLVT share stays far below its 35% limit, and its cost in leakage is in signoff-8.

trial-spares-2
==============

Commit ``229f242`` raises the repairs' setup margin from 40 to 60 ps. Placement is unchanged
(the margin enters after the tree). The same finishing pass now resizes 7,229 cells, and the
layout ends with 101 cells fewer.

.. code-block:: text

   global route: [INFO GRT-9011] Tightest area (198.4, 33.1) (200.6, 35.3) um: 117% of what detailed routing can fill; 2.0% of the die is above 100%.
   global route: [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   final: 60806 cells, 9354.4 um2
   PASS  slack        48 of 48 items passed, 158 s
   figures: period_ns=1 setup_slack_ns=0.072083 hold_slack_ns=0.016408
   1 endpoints below 80 ps, TNS 0.000 ns
       1     72.1 ps  response intake and visits: u_rsp.read_pointer_q$_DFFE_PP_/QN -> u_rsp.u_beat0_gate.u_icg/ENA

A run on 6 threads and one on 8 gave the same ``final.def`` (sha256 ``6d2da466``). This layout
is release 1.5's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (trial-53-2)
     - trial-spares-1
     - trial-spares-2
   * - setup at ``SS_aged``, sign-off
     - +65.6 ps
     - +51.2 ps
     - +72.1 ps
   * - hold at FF, sign-off
     - +12.7 ps
     - +16.7 ps
     - +16.4 ps
   * - flow setup at detailed placement, tree, global route
     - +60, +1, +41 ps
     - +56, +4, +31 ps
     - +56, +4, +42 ps
   * - global-route edges over the adjusted capacity, die above 100%
     - 7, 2.2%
     - 48, 2.0%
     - 26, 2.0%
   * - placed cells (hold stage's)
     - 59,860 (404)
     - 60,907 (410)
     - 60,806 (411)
   * - cell area
     - 9,111.6 um2
     - 9,354.9 um2
     - 9,354.4 um2
   * - SLVT share
     - 9.16%
     - 13.20%
     - 13.91%
   * - clock tree pins
     - 9,667
     - 9,768
     - 9,768 (signoff-8)

The tightest global-route area of trial-spares-1 lay in the staging channel's mouth at (68.4,
45.6) um, 3 um south of the band's first row of clusters, and that of trial-spares-2 at the west
edge of the tower channel. Neither area holds a cluster, and every edge over the adjusted capacity
has free tracks. Detailed routing closed with no violation in both.

The spare report on trial-spares-2's final layout passes: 101 clusters of 12 cells, 83 flops on
``clk`` and 18 on ``ctl_clk``, each on its neighbours' clock, 2,424 spare inputs on their ties,
1,111 outputs open, and the largest distance from a site to a spare 10.4 um in the control band,
9.9 um in the east strip, 11.1 um in the staging band and 20.4 um elsewhere. CI's equivalence of
the placed netlist passes with the spares in (EQUIVALENT, 5,359 candidate instances dropped).
