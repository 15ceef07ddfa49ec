==========================================
route-1: clock trees, routing and sign-off
==========================================

The first runs past placement built the two clock trees, routed and wrote the GDS. Each problem
below was read from the reports and fixed before the next run.

- Tree latency. An RVT tree reached 443 to 451 ps of insertion delay and needed 5,785 hold
  buffers. LVT tree buffers brought it to about 335 ps.
- Macro clock pins. Each loads 25 fF, and BUFx4 taps gave 110 to 210 ps of slew there. Each macro
  clock pin now has a BUFx16f beside it on a tap chosen by measured arrival, at most two pins a
  tap. The taps land 10 to 91 ps ahead of the registers. A second refinement pass made the spread
  worse and was dropped.
- Pin access. The detailed router left 317 violations, all on M4 at the pin edge of the odd
  state register file: an M5 track crosses its 24 nm pins and the via down collides with the
  macro's own M4 rails. V4 blockages over every macro pin column took the count to 0.
- Trunk width. The M5 to M7 width tables allow the minimum width or at least five times it, and
  a double-width rule was written at minimum width without its spacing. A five-times rule left
  194 violations on M6. The trunks now use double spacing at minimum width.
- Scan-enable slew. The first sign-off slack and electrical run failed with 10,043 scan-enable
  pins over 70 ps at SS_aged: the tree's buffers were marked do-not-touch and the pin is held by
  case analysis, so no repair saw them. ``flow/repair_slew.tcl`` repairs their slew after the
  tree and after global routing.
- Overflow. The platform's 25% layer reserve left 311 tracks over; after reading the congestion
  map the reserve is 10%, and 43 tracks remain where the fakeram pins use every M4 track and in
  the channel between the first and third tower macros. Detailed routing closes them.

.. list-table::
   :header-rows: 1

   * - check (sign-off, routed layout of the RTL before ``b44c31a``)
     - SS_aged
     - SS
     - TT
     - FF
   * - func setup / hold (ns)
     - +0.048 / +0.045
     - +0.073 / +0.042
     - +0.206 / +0.026
     - +0.277 / +0.013
   * - shift setup / hold (ns)
     - +5.66 / +0.045
     - +5.68 / +0.042
     - +5.77 / +0.026
     - +5.83 / +0.013

Electrical: 17 of 17 items pass. Clock skew 6.3 ps on clk and 3.5 ps on ctl_clk, the two
balanced to 3 ps. Trunk wire 8,818 um on M5 to M7, none below M5 but 32.7 um of pin access.
DRC and LVS decks, drop and power were not run in these runs.
