=====
eco-1
=====

The read time-out as an ECO on the release 1.1 routed database (``make eco-repaired`` at
``99c7e76``, build of ``dd1f91f`` as the start). It stopped at global route with repair: the
new logic does not fit the frozen layout.

What the patch adds
===================

The patched RTL, synthesized with the release 1.1 settings (``make eco-synth``), has 44,315 cells
and 9,975 registers against release 1.1's 38,335 and 9,301, so it adds 5,980 cells, 674
registers and 663 um2 of cell area (19,095.0 against 18,431.8 um2). The ECO's own goal is
therefore at most 8,970 added cells.

Netlist change
==============

The router's own netlist change takes the start onto a target netlist: the patched synthesis
with release 1.1's scan flops and chains put back (``eco/read_timeout/target_netlist.py``).
With the unpatched synthesis as the target it changes nothing (0 cells go, 0 come), which is
the method's check. On the patched netlist:

::

  [INFO ECO-0020] Of 42501 inputs of registers, blocks and output ports 2965 get another signal.
  5164 gates of the new netlist come ... The solver proved 6392 nets equal and gave up on 7.
  [INFO ECO-0022] Registers, blocks and cells that pair by name: 674 come, 0 go ...
  [INFO ECO-0023] Of 123705 cells 1417 go and 8962 come

8,962 cells come, 674 of them the tie cells on the new scan inputs, which the stitch removes
again, so 8,288 stay before repair. 2,769 of the new cells are inverters that drive old nets
from new logic of the other polarity. Where the solver gave up, on the CRC tree, it takes the
new synthesis's gates, since synthesis built the unchanged CRC differently this time; sign-off's
equivalence check also leaves the start's CRC undecided against the patched synthesis
(``crc_q`` undecided in a trial of ``equiv`` on the 1.1 layout), so keeping the old tree was not
an option either.

Placement, clock and scan
=========================

The start cells stay locked. The 1.1 awaited flags, whose next state the patch changes, sit at
x 115 to 146 and y 91 to 130 um, around the context state register files, and the new flags and
their logic want the same place. Legalized where the netlist change put them, the new cells
moved 10 um on average and 58 um at most, 5,364 cells more than 12 rows, and incremental global
routing left 13% of the die over capacity, up to 416% near (120.8, 85.5) um. Spread first by
the placer at a density of 0.7, with the start cells as obstacles, they moved 18.5 um on average
and 94 um at most, and global routing then closed with 3,490 gcell edges over the adjusted
capacity by 4,439 tracks, all with free tracks.

The 674 new flops went on 97 existing leaf nets of the tree, at most 12 new on a leaf and 40 in
all; the farthest is 91.5 um from its leaf buffer. They were stitched into the 16 chains behind
their nearest chain flop, which made the ``clk`` chains 560 to 623 flops long (1.1: 558 to 559)
and the ``ctl_clk`` chains 760 and 762 (1.1: 737 and 737).

Repair
======

Repair keeps every start cell's size and place, and every net that reaches no new cell (53,079
nets) and every clock net as it is.

.. list-table::
   :header-rows: 1

   * - at global route
     - setup, SS_aged
     - hold, SS
     - hold, FF
     - die over capacity
   * - before repair
     - -5.537 ns
     - -0.224 ns
     - -0.152 ns
     - none (all edges with free tracks)
   * - after repair
     - -2.150 ns
     - -0.440 ns
     - -0.360 ns
     - 29%, up to 404% near (160.7, 131.1) um

The slew repair found 3,692 violations on the new nets and put in 11,780 buffers. The worst
path runs from the request skid's valid flop through the release 1.1 decoder of the read tag,
whose gates are start cells of the old size, to the new logic of ``awaiting_q[174]``, 2.2 ns in
all, most of it in buffers on long wires to the spread new cells. A first try with the start
nets open to repair, on placement estimates, put in 41,229 buffers and resized 26,550 cells and
was thrown away.

The router's own ECO command, which places, repairs and routes a new netlist on a routed
design in one step, refused the same target:

::

  [ERROR ECO-0035] 30 % of the die now has more wires than detailed routing can lay (3 % before).
  This edit takes a whole run.

Other tries
===========

- An own patch by random-simulation signatures in place of the router's netlist change (kept
  out of the commits): 7,195 cells added and 1,740 removed, proved equal to the patched
  synthesis register by register once three rules against false matches were added (it had
  missed changes behind a CRC match and a 128-bit compare). Its logic is the same in kind and
  about 13% smaller, and it was not taken further.
- A unit of its own for the time-out, with registered ports, its own copy of the awaited flags
  and a fence on the free strip along the east edge (kept out of the commits): synthesis grew
  by 10,134 cells and 1,033 registers, and the strip has only gated leaves of the tree nearby,
  so new flops were up to 200 um from an ungated leaf buffer.
- A variant that times out every awaited context through the two new bits alone and clears the
  expired flags one at a time through the release 1.1 clear decoder, passing over tags inside
  the engine, so that it needs no per-context answer check (kept out of the commits): synthesis
  grew by 7,333 cells and 755 registers, more than the patch itself.
- The boundary applied a cycle late, from registers, so that no input port reaches the 256
  contexts in the same cycle (kept out of the commits): synthesis grew by 5,414 cells, and the
  whole flow (build ``eco3_full``) ended with 72,236 cells, as many as below. Most of the added
  cells there are timing repair spread over 9,703 nets of the whole design, since every cell is
  placed anew, and not buffers on the time-out's own nets.
- The patched RTL through the whole release 1.1 flow (``make final`` with the patched netlist,
  build ``eco_full``): routed in 3.4 minutes with no violation in detailed routing, setup
  +0.055 ns at SS_aged and hold +0.035 ns at SS and +0.012 ns at FF (the flow's figures, not
  sign-off's), but with 73,564 cells and 9,841 um2 against 55,672 and 8,559, and every cell
  placed anew. That is a new layout, not the ECO that the release asks for.

Cause and what is open
======================

The time-out keeps two more bits beside each of the 256 awaited flags, with four new 256-way
decoders and the boundary broadcast to every context. Laid out, that logic costs about three
times its synthesized cell count in buffers (17,892 cells in the whole-flow trial), and on the
frozen layout it has to sit in the channels around the state register files, where release
1.1's routes already fill the tracks. Pipelining the find-first or the state update would not
change that, and the two smaller-logic variants above came out no smaller in synthesis. One new
bit a context cannot hold the time-out sequence (a read needs its issue interval, its time-out
and its result told apart from an idle context), so an ECO needs another way to keep time, or
release 1.2 laid out anew. Neither was done; the ECO's stages up to repair at global
route are in ``eco/read_timeout`` and run from ``make eco-repaired``, and detailed routing, fill,
the GDS and the ECO's sign-off were not run.
