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
was meant as release 1.5's until the DRC draws below found a fault in the power grid.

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

DRC on further draws
====================

The command's DRC runs on 79 of the die's 392 windows. Three further draws on trial-spares-2's
layout (``signoff run signoff/margam_te_1ghz.toml --only drc --seed N``, each with its own
``--out``) gave:

.. code-block:: text

   seed 11  PASS  drc  3 of 3 items passed, 406 s   (68452 stock markers in 15 rules)
   seed 12  PASS  drc  3 of 3 items passed, 321 s
   seed 13  FAIL  drc  3 of 4 items passed, 322 s
            fail rule/M7.W.2: 25 of 'Max. horizontal width of M7 : 640nm' at (122.31, 101.57) in
            margam_te, (119.61, 101.95) in margam_te, (125.01, 101.95) in margam_te and 22 more;
            stock blocks have none

Seed 13 draws a window over the even register file (x 117.18 to 128.21 um, y 97.58 to
108.59 um), which neither the default draw nor seeds 11 and 12 take. Every marker is the M7 pad
of a via stack from an M9 strap to one of the file's M4 rails. Release 1.3 gave the register
files a stack at every strap crossing, as wide as the 0.8 um strap (7 cuts at 0.114 um), and
that leaves 0.716 um of M7 across. The layouts of releases 1.3 and 1.4 carry the same stacks,
since the grid script has not changed since; their sign-off draws did not take these windows.
A count of the DEF's via definitions finds 528 uses of the two 7-cut vias with M7 in them.

trial-spares-3 and trial-spares-4
=================================

The register files' stacks were narrowed with ``-max_columns`` (``flow/pdn.tcl``). The grid
enters the placer's routability model, so each change gave a new placement:

.. list-table::
   :header-rows: 1

   * - run
     - stack
     - M7 across
     - DRC seed 13
     - flow setup at ``SS_aged``, final
     - sign-off
   * - trial-spares-3 (``91ab63d``)
     - 5 cuts
     - 0.488 um
     - FAIL: 50 markers of M5.W.3 (an M5 width at an even multiple of its minimum) on the same
       stacks
     - +27 ps
     - setup +35.6 ps; electrical FAIL (below)
   * - 6 cuts (side trial)
     - 6 cuts
     - 0.602 um
     - PASS
     - +10 ps
     - not run
   * - trial-spares-4 (``d58a040``)
     - 4 cuts
     - 0.374 um
     - PASS (window 69 over the even file, 63,496 stock markers in 17 rules)
     - +46 ps
     - setup +56.6 ps, hold +15.0 ps, electrical 17 of 17

On trial-spares-3 the electrical check failed at eight pins, worst 79.8 ps at SS_aged on
``u_regs.g_hold[8].word_q[29]``'s QN, whose net also carries the next flop's SI and had taken a
hold stage delay cell. The electrical repair runs before the hold stage, so nothing repaired the
net after the cell joined it. From ``471532a`` the hold stage repairs the slew of the nets that
got a cell (8 cells on trial-spares-4), with every other net dont_touch.

trial-spares-4 is release 1.5's layout: 60,477 placed cells (386 hold cells, 8 slew cells),
9,294.7 um2, SLVT 8.26%, 21 global-route edges over the adjusted capacity (1.9% of the die above
100%), detailed route 0 violations. Its worst setup class is the response intake at +56.6 ps
(``u_rsp.read_pointer_q`` to ``u_rsp.buffer_ready_q``), 9 ps under release 1.4's +65.6 ps:

.. code-block:: text

   25 endpoints below 80 ps, TNS 0.000 ns
       5     56.6 ps  response intake and visits: u_rsp.read_pointer_q$_DFFE_PP_/QN -> u_rsp.buffer_ready_q$_DFF_P_/D
      13     69.0 ps  node compare: u_step.select_staged_q[1]$_DFF_P_/QN -> u_step.compared_pointer_q[31]$_DFFE_PP_/D
       3     70.4 ps  request unit status and request: u_step.decided_select_q$_DFF_P_/QN -> u_request.step_out_request_q$_DFFE_PP_/D
       4     77.0 ps  command skid data (command fields): host_cmd_key[26] -> u_host.u_command_skid.out_data_q[40]$_DFFE_PP_/D

The spare clusters are placed where they were on trial-spares-2, since their sites are fixed
before the placement that the grid changes, and the spare report gives the same figures. The
SLVT share fell back to 8.26%, against 13.91% on trial-spares-2, whose repair at global route
had resized 7,229 cells; here it resized few. The share follows the placement, and we did not
trace the cause further. Two more draws on trial-spares-4 pass as well: seed 21 (498 s,
66,188 stock markers in 16 rules), whose window 77 (x 136.84 to 147.83 um, y 117.29 to
128.11 um) lies over the odd register file's stacks, and seed 22 (489 s, 67,198 markers in 16
rules).
