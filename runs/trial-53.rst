=========
trial-53
=========

The first layouts of release 1.4: release 1.3's RTL, constraints and flow on the outline derived
again at 53% starting utilization. Each went through the whole flow with the 1 GHz constraints
and was timed with ``signoff run signoff/margam_te_1ghz.toml --only slack,electrical``; the last
also with ``--only power,ir``. Release 1.3's figures are those of trial-1ghz-2 and signoff-6.

outline-1
=========

Commit ``20023e1`` moves the two settings that carry the outline together: the area that the
floorplan script sizes the core for (19,077.40 um2, release 1.3's synthesized netlist of 6,218.43
um2 of cells and 12,858.97 um2 of macros) and the frozen die that CI holds the placed design to.
The floorplan script gives:

.. code-block:: text

   floorplan: core 270.540 x 133.110 um (36012 um2), die 274.860 x 137.430 um, 41071 cells of 6218 um2, macros 12859 um2, utilization 52.98%
   floorplan: staging  u_staging.u_stage_ram2.u_macro           R180 at (22.140, 87.480), pins east, channel 19.99 um
   floorplan: state    u_step.u_state_ram_even.u_macro          R0   at (118.638, 101.520), pins west, channel 10.00 um
   floorplan: tower    u_tower.u_tower_ram0.u_macro             MY   at (166.212, 2.160), pins east, channel 19.99 um

The floorplan check fails again outside 53% +/- 1.5 points, with or without a frozen die. It
was run three times on placed designs:

.. code-block:: text

   release 1.4's placed DEF, frozen die 274.86 x 137.43
   check_floorplan: utilization 52.98%, aspect 2.000, 10 macros, 942 pins, 16 chains of 9653 flops: 0 faults
   release 1.4's placed DEF, the old frozen die 268.92 x 134.46
   FAULT die 274.86 x 137.43 um, not the frozen 268.92 x 134.46 um
   release 1.3's placed DEF (run release-1.3), frozen die 274.86 x 137.43
   FAULT utilization at the floorplan 55.40%, not 53% within 1.5 points
   FAULT die 268.92 x 134.46 um, not the frozen 274.86 x 137.43 um

trial-53-1
==========

The new outline alone (``20023e1``). The macros land where the plan put them after the snap to
the M4 track grid: the north staging pair and tower 1 at y 87.48 um, the register files at
101.52 um, and the towers 5.94 um further east. Sign-off's setup at ``SS_aged`` is +65.7 ps
against release 1.3's +49.3 ps, and hold at FF is +4.6 ps, again on a command field into the
command skid's spare entry:

.. code-block:: text

   setup/func/SS_aged 0.065671 ns (at least 0), u_rsp.buffer_q[0][64]$_DFFE_PP_/QN to u_rsp.buffer_ready_q$_DFF_P_/D
   hold/func/FF 0.004587 ns (at least 0), host_cmd_key[111] to u_host.u_command_skid.spare_data_q[125]$_DFFE_PP_/D
   hold/shift/FF 0.004587 ns (at least 0), host_cmd_key[111] to u_host.u_command_skid.spare_data_q[125]$_DFFE_PP_/D

The hold path runs from the port through the input buffer and a slew buffer into the AO32 that
forms the spare entry's next value. That gate's output has two loads: the spare register's D pin
and the output entry's select. The flow's hold repair keeps off the command skid's D nets, so
that it does not delay the output entry's path, which is the setup-critical one (+66.7 ps here).
It therefore stops short at the spare entry.

trial-53-2
==========

``2bf24a4`` adds a stage on the routed database (``flow/hold_eco.tcl``) after the electrical
repair. It extracts the layout as the electrical repair does, finds every endpoint under the
target at FF, and puts one HB1xp67 in front of that endpoint's own pin, so that the other loads
of its net keep their arrival. An endpoint whose setup at ``SS_aged`` does not keep 10 ps above
the cell's 40 ps slow delay gets none. Only the new cells are placed, the changed nets are routed
again, and fill comes back.

A first try with a target of 15 ps (the flow's hold margin) put cells before 46 endpoints, and
the final report's own extraction then read 13.6 ps at FF on ``spare_data_q[29]``, since the two
extractions differ by about 1.5 ps. At 18 ps the stage puts 404 cells, keeps none off for setup,
and the detailed route ends with 0 violations:

.. code-block:: text

   [INFO FLW-0990] Hold ECO: 404 endpoints under 18 at FF
   [INFO FLW-0992] Hold ECO: 404 delay cells; 0 endpoints under 18 at FF:
   [INFO FLW-0994] Hold ECO: setup at SS_aged: worst 54.21363830566406, worst at the changed endpoints 155.433715, before 54.21363830566406
   final: 59860 cells, 9111.6 um2
   SS_aged setup 0.054 ... FF setup 0.229 (TNS 0.000) hold 0.017 (TNS 0.000) ns

Sign-off then reads +12.7 ps at FF in both modes, on ``host_cmd_key[86]`` into
``spare_data_q[100]``, and setup is unchanged:

.. code-block:: text

   PASS  electrical   17 of 17 items passed, 172 s
   PASS  slack        48 of 48 items passed, 173 s
   figures: period_ns=1 setup_slack_ns=0.065608 hold_slack_ns=0.01269
   PASS  power        4 of 4 items passed, 1406 s
   PASS  ir           2 of 2 items passed, 1550 s
   drop/VDD 1.3951 % (at most 2.5), 9.77 mV at u_step.u_state_ram_odd.u_macro (141.178, 118.464)
   drop/VSS 1.4904 % (at most 2.5), 10.4 mV at u_step.u_state_ram_even.u_macro (122.818, 118.08)
   total 85.39 mW on the run test=workload, mode func, corner TT

Setup by class at ``SS_aged`` (``scripts/slack_census.py --below 0.080`` on sign-off's timer
facts), against release 1.3's sign-off:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 (signoff-6)
     - trial-53-2
   * - command skid data (command fields)
     - 81 endpoints, +49.3 ps
     - 9, +66.7 ps
   * - response intake and visits
     - 5, +67.0 ps
     - 6, +65.6 ps
   * - result skid data (host_res_ready)
     - 7, +68.1 ps
     - none under 80 ps
   * - node compare
     - 7, +71.0 ps
     - 2, +72.6 ps
   * - request skid data (mem_req_ready)
     - none under 80 ps
     - 16, +78.3 ps
   * - tower slot compare
     - none under 80 ps
     - 1, +75.7 ps
   * - key SRAM address, request unit status
     - 1 each, +74.6 and +79.1 ps
     - none under 80 ps

The plan expected setup within about 10 ps of +49 ps. It came out 16 ps better, nearly all on the
command-field class, which does not cross the grown band. We did not trace that gain to one
cause. The grown band itself shows no class near the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (trial-1ghz-2, signoff-6)
     - trial-53-1
     - trial-53-2
   * - die, starting utilization
     - 268.92 x 134.46 um, 55.40%
     - 274.86 x 137.43 um, 52.98%
     - as trial-53-1
   * - synthesized cells
     - 41,071
     - 41,071
     - 41,071
   * - placed cells, cell area
     - 59,346, 9,092.2 um2
     - 59,456, 9,088.0 um2
     - 59,860, 9,111.6 um2
   * - flow at detailed placement, CTS, global route (worst setup)
     - +60, -3, +41 ps
     - +60, +1, +41 ps
     - as trial-53-1
   * - flow at global route, hold at FF
     - -8 ps
     - +15 ps
     - as trial-53-1
   * - global route, over capacity
     - 28 edges, 2.0% of the die above 100%
     - 7 edges, 2.2% of the die above 100%
     - as trial-53-1
   * - setup, SS_aged (sign-off)
     - +49.3 ps
     - +65.7 ps
     - +65.6 ps
   * - hold, FF (sign-off, both modes)
     - +0.34 ps
     - +4.6 ps
     - +12.7 ps
   * - IR drop VDD / VSS (estimate)
     - 1.90% / 1.31%
     - not run
     - 1.40% / 1.49%
   * - power in the workload run (estimate), leakage
     - 85.42 mW, 1.41 mW
     - not run
     - 85.39 mW, 1.40 mW

The VDD drop fell by half a point. The taller die gives VDD a seventh row of supply points at
y 135.0 um, right over the register files, whose odd file set the worst drop. VSS keeps six rows
(the last at y 124.2 um), so the register files, now 4.32 um higher, lie further from its points,
and its drop rose by 0.18 points to 1.49% at the even file. Both stay well under 2.5%.

The die over capacity at global route grew by 0.2 points while the edges over the adjusted
capacity fell from 28 to 7. The tightest window moved from the staging channel to the tower
channel (214.3, 34.2 um), at 117% of what detailed routing can fill. Detailed routing closed it
with 0 violations.
