===========
mend-layout
===========

The layouts of release 1.6: release 1.5's flow, constraints, outline and spare stage on the RTL
with the reset-entry and time-out take-over mends (margam-te design review, M1 to M4). A
metal-only change on release 1.5's layout was not taken: the mends touch four units across the
die, the east command port, the north AXI port and staging, and add a register
(``diverted_q``), while a new layout takes four minutes and keeps every limit. Each run went
through ``make final`` (8 threads) and was timed with ``signoff run
signoff/margam_te_1ghz.toml --only slack,electrical``.

mend-layout-1 and -2
====================

mend-layout-1 (RTL ``b56b285``, the first mend) passed: setup +61.3 ps, hold +17.1 ps at FF, and
the grid, macro, LVS, DRC, routing and clock checks, with 621 delay cells from the hold stage. The
review of that mend then found M4, and mend-layout-2 (RTL ``33ef6ac``) failed the slew limit:

.. code-block:: text

   hold ECO: [INFO FLW-0990] Hold ECO: 1067 endpoints under 18 at FF
   hold ECO: [INFO FLW-0995] Hold ECO: 27 cells added by the slew repair.
   FAIL  electrical   13 of 17 items passed
           fail slew/func/SS_aged: 15 pins over; worst u_regs.g_hold[18].word_q[17]$_DFFE_PP_/SI 0.1029 ns (at most 0.07), hold_eco155013/Y 0.1028 ns (at most 0.07)

Every pin over the limit lay in the register unit, in the channel of about 20 by 47 um between
the two south tower macros. The delay cell ``hold_eco155013`` stood 9.7 um from the scan input
that it drives, and the hold stage's slew repair had put a buffer on ``word_q[7]``'s output 17 um
from the flop. Before the hold stage these nets met the limit.

mend-layout-3 to -8
===================

Each run mended the cause then in view, and none passed:

- -3: the hold stage legalized its cells before its slew repair and repaired again after each
  legalization. Three rounds added 27, 19 and 16 buffers, and 10 pins stayed over the limit.
- -4 and -5: a new stage repairs, on the hold stage's extracted result, the nets over the limit,
  with margins of 10% and 30%. It found the 7 nets that sign-off finds and added 5 and 8 buffers,
  12 pins stayed over (96.2 ps at worst), and the buffers again stood 17 to 19 um from their
  drivers.
- -6: the hold stage no longer repairs slews on estimated wires, and only the new stage repairs.
  14 nets, 24 buffers, 12 pins over (85.3 ps at worst).
- -7: the other legalizer for the new cells. Nothing changed: the hold stage's log shows no
  displacement, as the tool puts an inserted buffer on a legal site itself.
- -8: each delay cell is inserted at its endpoint's pin. The legalizer then reported the cause:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 16 cell(s) moved over 12 rows, hold_eco155005 by 29.3 um, since no place was free nearer.

The channel held up to 63% after global placement, like the densest parts of the core, and up
to 96% at the end, because the repairs, the tree and the hold stage add about 30 points there.

mend-layout-9 to -11
====================

- -9: a partial blockage of 45% over the channel. The global placement honoured it (21 to 32%
  there), but the detailed placer takes any blockage as a hard one and stopped on the spare and
  tap cells under it (DPL-0033).
- -10: a partial blockage of 70%, made in the hook after the stitch and taken off in the hook
  after the global placement (``flow/channel_density.tcl``, ``flow/channel_release.tcl``).
- -11: as -10, with the legalizer of -7 taken back. The layout equals -10's.

.. code-block:: text

   hold ECO: [INFO FLW-0990] Hold ECO: 143 endpoints under 18 at FF
   slew after hold: [INFO FLW-0979] Electrical ECO: 0 nets within 0% of the slew limit:
   2026-12-25T20:37:30Z final: 70519 cells, 9598.3 um2
   PASS  electrical   17 of 17 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=1 setup_slack_ns=0.063013 hold_slack_ns=0.01355

.. list-table::
   :header-rows: 1

   * - run
     - densest channel bin, global placement / final
     - hold stage cells
     - pins over 70 ps
     - setup, hold at FF (sign-off)
   * - mend-layout-1
     - not measured
     - 621
     - 0
     - +61.3, +17.1 ps
   * - mend-layout-2
     - 63% / 96%
     - 1,082 + 27
     - 15 (102.9 ps)
     - +64.8, +17.3 ps
   * - mend-layout-6
     - same
     - 1,082, then 24 after
     - 12 (85.3 ps)
     - +65.2, +17.3 ps
   * - mend-layout-11
     - 47% / 77%
     - 143
     - 0
     - +63.0, +13.6 ps

Hold at FF fell by 3.7 ps with the 939 delay cells fewer, and stays above the 8 ps uncertainty
that the figure already includes. The densities are cell area per 10 um bin over the channel's
bins (x 200 to 220 um, y 0 to 50 um), read from the DEF. The band just north of the channel
still ends at 91 to 94% in mend-layout-11, with no net over the limit. We did not trace why mend-layout-1 needed
621 delay cells and mend-layout-2 1,082 on almost the same netlist.

Placed cells
============

mend-layout-11 places 70,519 cells (9,598.3 um2) against release 1.5's 60,477 (9,294.7 um2).
Release 1.5's commit ``d58a040`` was built again in a clean clone on the same machine and gave
its final DEF byte for byte (60,477 cells), so the flow and tools have not changed. The
difference lies in the placement stage's setup repair:

.. code-block:: text

   release 1.5     1s | Resized 25237 | WNS  39.559 | 0 endpoints short
                final | Inserted 362 buffers
   mend-layout-11  1s | Resized 25339 | WNS -24.343 | 25 endpoints short, u_request.u_request_skid.out_data_q[0]
                   2b | Inserted 12855 | WNS 23.970
                final | Removed 2690, inserted 13645 buffers

Once its sizing pass leaves any endpoint short, the repair's buffering pass buffers the whole
design. The request skid's output data is not on a path that the mends changed, and
mend-layout-1 (RTL of the first mend) had the same jump (69,758 cells), so the placement moved
that path. We did not trace how, and did not change the repair's setting in this release. The
extra cells cost area, and the channel density above was their symptom.
