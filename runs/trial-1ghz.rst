===========
trial-1ghz
===========

The first two layouts of release 1.3, each through the whole flow with the 1 GHz constraints
(``cc8766d``) and timed with ``signoff run signoff/margam_te_1ghz.toml --only
slack,electrical,power,ir``. Both start from release 1.2's RTL with the handshake fix of
``07e06b5`` (run census-1ghz), and keep release 1.2's outline, macros, pins and channels.

trial-1ghz-1
============

The handshake fix alone, with release 1.2's power grid. The flow's repair now aims at 1.000 ns,
and it closes the internal classes of the census (the CRC decision, the visit read, the key
address, the request status, the node and tower compares) by sizing and Vt, with no RTL change.
Setup keeps +40.8 ps at ``SS_aged``, and only 29 endpoints lie below +60 ps: 27 are the command
fields into the command skid's output entry (``host_cmd_list[0]`` to ``out_data_q[8]``), whose
path is now the field through the free entry's select, one is ``host_res_ready`` into a result
tag register and one a node compare bit.

.. code-block:: text

   PASS  electrical   17 of 17 items passed, 156 s
   PASS  slack        48 of 48 items passed, 156 s
   figures: period_ns=1 setup_slack_ns=0.04079 hold_slack_ns=0.010008
   drop/VDD  2.4946 % (at most 2.5), 17.5 mV at u_step.u_state_ram_odd.u_macro (141.178, 114.144)
   total     85.34 mW on the run test=workload, mode func, corner TT

The drop at the odd state register file came to 2.49%, as the plan estimated from release 1.2's
drop map scaled to the 1 GHz power, 0.005 points under the limit. The register files' rails are
M4 wires reached from the M9 straps by stacks, at most two a crossing, like every macro's.

trial-1ghz-2
============

The register files get a macro grid of their own, with a stack at every M9 crossing of their M4
rails (``398d1a9``). The other macros, the core rails and the M8 lanes are as before. The VDD
drop falls to 1.90% and VSS to 1.31%, so no M8 lane needed to move. Setup is +49.3 ps, with the
same command-field paths the closest. Hold at FF is +0.34 ps, on ``host_cmd_list[0]`` into the
command skid's spare entry: the fields' 0 ps minimum budget now meets a shorter path into the
free entry, and the flow's hold repair, which aims at 15 ps, was left with -8 ps at global
route and +2 ps after routing by its own timing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1.000 ns (census)
     - trial-1ghz-1
     - trial-1ghz-2
   * - synthesized cells
     - 40,722 (at 1.111 ns)
     - 41,081
     - 41,081
   * - placed cells, cell area
     - 59,310, 9,201.7 um2
     - 59,160, 9,069.7 um2
     - 59,346, 9,092.2 um2
   * - SLVT share
     - 7.59%
     - 9.33%
     - 9.10%
   * - flow at detailed placement, CTS, global route (worst setup)
     - not run
     - +56, -54, +19 ps
     - +60, -3, +41 ps
   * - global route, die over capacity
     - 1.2%
     - 2.0%
     - 2.0%
   * - setup, SS_aged (sign-off)
     - -67.6 ps, 115 endpoints failing
     - +40.8 ps
     - +49.3 ps
   * - hold, FF (sign-off)
     - +7.5 ps
     - +10.0 ps
     - +0.34 ps
   * - power in the workload run, estimate
     - 79.13 mW (at 1.111 ns)
     - 85.34 mW
     - 85.42 mW
   * - IR drop VDD, VSS
     - 2.34%, 1.76% (at 1.111 ns)
     - 2.49%, 1.88%
     - 1.90%, 1.31%

Trial 2 is release 1.3's layout. Its hold at FF meets the limit with almost nothing in hand; a
hold repair on the routed database would add that margin and is listed as open. The internal
classes were not restructured in the RTL, since the flow closed them with 1.7 points more SLVT;
restructuring them would mainly return leakage, which is 1.41 mW in both trials against release
1.2's 1.39 mW.
