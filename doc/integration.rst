======================
margam-te integration
======================

margam-te sits between the memory-fabric adapter, which abuts its west edge, and the host queue
engine across a channel on its east edge. Its registers are on an AXI4-Lite bus at the north
edge. These notes say what the neighbours, the clock and reset source and the software must do.
The ports, registers and node format are in margam-te interface, and the block's design is in
margam-te specification.

Outline
=======

Release 1.4 is release 1.3, the 1 GHz grade, laid out on an outline sized again for its own
netlist. Ports, port budgets and clocks are release 1.3's, and so is the rule by which the chip
feeds the supply (Power). The die, the pin positions and the hand-off views come from the new
layout. Releases 1.0 to 1.3 keep the first outline. Release 1.5 adds spare cells (Spare cells) and
keeps release 1.4's die, pins and supply straps. Its abstract is byte for byte release 1.4's (run
handoff-6).

.. list-table::
   :header-rows: 1

   * - 
     - releases 1.0 to 1.3
     - releases 1.4 and 1.5
   * - die, width x height
     - 268.92 x 134.46 um (36,159 um2)
     - 274.86 x 137.43 um (37,774 um2)
   * - west edge, toward the adapter
     - 134.46 um, 581 pins on M4 and M6
     - 137.43 um, 581 pins on M4 and M6
   * - east edge, toward the host engine
     - 134.46 um, 217 pins on M4 and M6
     - 137.43 um, 217 pins on M4 and M6
   * - north edge
     - 268.92 um, 144 pins on M5 and M7
     - 274.86 um, 144 pins on M5 and M7
   * - pin region of ``clk`` and ``ctl_clk``, north edge
     - above the west third
     - within x 0 to 91.62 um
   * - pin region of ``s_axil_*``, north edge
     - over the gap between the key column and the towers
     - within x 145.36 to 166.20 um
   * - M9 supply straps
     - 49 of each net
     - 50 of each net
   * - supply points (Power)
     - 294 on VDD, 294 on VSS
     - 350 on VDD, 300 on VSS

The west edge carries ``mem_req_*`` and ``mem_rsp_*``, the east edge ``host_cmd_*`` and
``host_res_*``, and the north edge every other port, as margam-te specification, Pins, gives them.
The pin placer orders the pins within each edge on every layout, so the adapter's abutting edge
and the host channel take the pin positions from the abstract of release 1.4 or 1.5 and not from
release 1.3's. Coordinates are in um from the die's lower left corner.

Memory-fabric adapter
=====================

The adapter takes node reads on ``mem_req_*`` and returns nodes on ``mem_rsp_*``, both on
``clk``. It must do the following:

- Return each node as two transfers on consecutive transfers of the response port, with no other
  transfer between them, beat 0 (bytes 0 to 63) first and byte k in bits [8k+7:8k].
- Give both transfers the read's tag.
- Set ``mem_rsp_err`` on a transfer whose data it could not read, and still return both
  transfers.
- Return the responses to different reads in any order.
- Accept a read for every response it returns, and never hold a response back until a request is
  taken. The engine takes responses whenever staging has room, whatever the request port does, so
  an adapter with at least one buffer cannot deadlock it.
- Keep answering the reads that it accepted before a core reset. ``mem_rsp_ready`` is 0 during
  the reset, so the adapter holds those responses, and the engine drops them during its drain. A
  response whose beat 0 was taken before the reset is completed with its beat 1 after it, and the
  drain drops that beat 1.
- From release 1.2, keep the fabric contract of margam-te interface, Read time-outs. Offer beat 0
  within READ_TIMEOUT counted cycles of its read, beat 1 within READ_TIMEOUT counted cycles of
  its beat 0, and the beat 1 of a lost beat 0 within READ_TIMEOUT counted cycles of the read. A
  counted cycle is a ``clk`` cycle in which ``mem_rsp_ready`` is 1.

RESET_DRAIN (in ``clk`` cycles, reset value 1,024) must exceed the adapter's longest round trip,
counted from a read's request transfer to its second response transfer. The engine can have 256
reads outstanding and drains one transfer per cycle, apart from one cycle after each trusted beat 1
that begins a pair and each trusted beat 0 that follows the first transfer of a pair. The round trip
here therefore includes the time to return all of them, at least 512 cycles. A round trip known in
nanoseconds is turned into cycles at 0.9 cycles per ns for the 900 MHz grade and 1.0 for the 1 GHz
grade. The reset value lasts 1.138 us at 900 MHz and 1.024 us at 1 GHz.

A response that breaks the contract is dropped while its read is timed out and until the host
reuses the tag. After the reuse it is taken as the new read's node. A step read cannot tell it
from the right one, and a late node at the right address shifts the tag's later responses by one,
so the new lookup can end wrong (margam-te interface, Read time-outs, Late responses). An adapter
may lose a transfer, but every transfer that it does return must keep the contract.

The west budget gives the adapter 450 ps of the period on each side in both grades (Clocks and
resets). The block's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and a 3 fF load
on each output.

Host queue engine
=================

The host engine sends lookups on ``host_cmd_*`` and takes results on ``host_res_*``, on ``clk``.

- The tag is the context number, 0 to 255. A command whose tag is still in flight (accepted, its
  result not yet taken) is accepted, held at the head of the command queue and blocks every
  command behind it until that result has been taken. The host should reuse a tag only after its
  result has arrived, so the queue keeps moving. When it reuses a tag earlier, the first result
  with that tag answers the earlier command and the second answers the later one.
- Results leave in the order in which lookups end, not in command order, and are matched to
  commands by tag.
- ``host_cmd_ready`` is 0 while ENABLE is 0, while the core is in reset and during the drain.
- Holding ``host_res_ready`` low stops lookups as they end. Staging then fills, and the
  response port and new starts stop too, so the host should hold it low only briefly.
- From release 1.2 a lookup whose read the fabric never answers ends with TIMEOUT (status 6). Its
  result frees the tag like any other, and the host may send the lookup again. Nodes go ahead of
  a TIMEOUT result for its first 16 cycles only (margam-te interface, Hand-over to the step).

The east budget gives the host engine 550 ps of the period on each side in both grades, with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output for the channel.

Clocks and resets
=================

The block comes in two speed grades of the same design. Release 1.2 is the 900 MHz grade, and
releases 1.3 to 1.5 are the 1 GHz grade. Only the two clock periods differ. The port budgets
outside the block and every cycle rule of margam-te interface are the same in both, so only the
rules in these notes that start from a time in nanoseconds differ by grade.

.. list-table::
   :header-rows: 1

   * - 
     - 900 MHz grade (release 1.2)
     - 1 GHz grade (releases 1.3 to 1.5)
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns)
   * - ``ctl_clk``
     - 450 MHz (2.222 ns)
     - 500 MHz (2.000 ns)
   * - ``clk`` cycles in a nanosecond
     - 0.9
     - 1.0
   * - west budget, each side
     - 450 ps of 1.111 ns
     - 450 ps of 1.000 ns
   * - east budget, each side
     - 550 ps of 1.111 ns
     - 550 ps of 1.000 ns
   * - AXI4-Lite budget, each side
     - 1.1 ns of 2.222 ns
     - 1.1 ns of 2.000 ns
   * - scan ports in ``func``, each side (40% of the period)
     - 444 ps on ``clk``, 889 ps on ``ctl_clk``
     - 400 ps on ``clk``, 800 ps on ``ctl_clk``

``clk`` and ``ctl_clk`` come from one root. ``ctl_clk`` is ``clk`` divided by two outside the
block, with its rising edges on rising edges of ``clk``. The block times every path between them as
a single-cycle path of ``clk``, taking the two pins as aligned. Their difference in arrival at the
pins must therefore stay within the block's hold uncertainty of 8 ps, or be given to the block as a
larger uncertainty on the paths between the clocks. In the scan shift mode both pins carry the
100 MHz shift clock.

``rst_n`` and ``ctl_rst_n`` are active low and may be asserted and released at any time. Each
must be held low for at least 16 ``ctl_clk`` cycles (32 ``clk`` cycles) with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - use
     - effect
   * - both
     - power-up, or a full restart
     - the engine is as at power-up once both have ended and the drain is over
   * - ``rst_n`` alone
     - abandon every lookup and keep the configuration, for example after a fabric fault
     - lookups end without results, so the host treats every tag in flight as lost; registers,
       counters and the tower stay; the drain follows
   * - ``ctl_rst_n`` alone
     - return the configuration to its reset values
     - ENABLE 0, windows disabled, tower valid bits cleared, counters 0; lookups in flight end
       with WINDOW when they next need a read; from release 1.2 READ_TIMEOUT takes its reset
       value, which the time-out sweep uses from its next wrap

STATUS shows CORE_RESET while the core is in reset and DRAINING during the drain. Software waits
for both to read 0 before it sets ENABLE.

Software
========

Bring-up
--------

1. Assert both resets for at least 16 ``ctl_clk`` cycles and release them.
2. Wait until STATUS reads CORE_RESET 0 and DRAINING 0.
3. Write HOP_LIMIT, RETRY_LIMIT, RESET_DRAIN and, from release 1.2, READ_TIMEOUT (see Read
   time-out) where their reset values do not suit.
4. Program every window that the lists use, as below.
5. Program the tower entry of every list, as below.
6. Write CONTROL with ENABLE 1.

Tower entries
-------------

1. Write the 24 TOWER_DATA words with the entry, laid out as in margam-te interface: the four slots
   from the top level down, the head address, the level count and the list kind.
2. Write TOWER_COMMIT with the list number and VALID 1. The write response returns once the core
   has written the entry and the valid bit is set, and the port serves nothing else meanwhile.

A commit with VALID 0 clears the valid bit, and the list's lookups then end with LIST. TOWER_READ
copies an entry into the holding register, which is then read from TOWER_DATA once the write
response has returned. There is one holding register, so only one agent programs the tower at a
time.

Lookups see the old entry or the new one, never a mix. When a node is inserted into one of a
list's top four levels, it is written and linked in memory first and the new entry committed
after. When such a node is removed, the entry without it is committed first and the node unlinked
after. The same order applies to the first node of a chain and the head address.

Windows
-------

A window is set by four registers, and a lookup can see it half-written, so it is disabled while
it changes:

1. Write WIN_LIMIT_HI with ENABLE (bit 31) 0.
2. Write WIN_BASE_LO, WIN_BASE_HI and WIN_LIMIT_LO.
3. Write WIN_LIMIT_HI with the limit's high bits and ENABLE 1.

A lookup whose next read falls in the window while it is disabled ends with WINDOW. Software
either changes a window while no lookup uses it or repeats the lookups that end that way.

Nodes
-----

A node is written with the layout, CRC and version of margam-te interface. Software that changes
lists while lookups run keeps these rules:

- A new node is written completely before it is linked, and it is linked from level 0 upwards.
- Every rewrite of a node, including a change of one pointer, writes a new version into both beats
  together with their CRCs.
- A node is unlinked from its top level downwards and keeps its contents until it is reused.

A node's memory may be reused only after the node is unlinked, any tower entry naming it is
updated, and every lookup accepted before then has returned its result. A lookup that still holds
an old pointer to a reused node reads it, passes every check and is sent elsewhere by its new key
and pointers, and the engine cannot detect it. The sequence is:

1. Unlink the node on every level.
2. Commit every tower entry that names it without it, and wait for the write responses.
3. Once the unlinking writes have reached memory, note the tags in flight.
4. Wait until each of those tags has returned its result.
5. Reuse the memory.

Read time-out
-------------

From release 1.2 READ_TIMEOUT sets the time-out interval in counted cycles. It is set from the
fabric's longest response time at full load, from a read's request transfer to its beat 0 being
offered, or from beat 0 to beat 1 where that is longer. Cycles in which the engine holds
``mem_rsp_ready`` low are not counted, so a stall that the engine causes, such as a host holding
off results, never adds to the count. The time to use is therefore the fabric's own, measured
while the engine takes every transfer offered. It includes the wait at the port behind the
responses ahead, up to 255 responses or 510 transfers with every context waiting.

With that time t in ns and a margin m, READ_TIMEOUT is set to at least (1 + m) x t x 0.9 for the
900 MHz grade and (1 + m) x t x 1.0 for the 1 GHz grade, the ``clk`` cycles in a nanosecond of
each. A value worked out for 900 MHz covers only 90% of the time at 1 GHz, so it is worked out
again when a part moves to the faster grade.

The sweep rounds READ_TIMEOUT up to a whole number of steps, so a sweep lasts P counted cycles,
with P = 256 x ceil(READ_TIMEOUT / 256) and never less than 256. A lost read ends its lookup
between 2P and 3P counted cycles after the read, and holds its context and tag until then, or
longer while the port is held off. For a fabric whose longest response at full load is 2.0 us,
with a margin of 50%, the figures are these:

.. list-table::
   :header-rows: 1

   * - 
     - 900 MHz grade
     - 1 GHz grade
   * - READ_TIMEOUT, no margin
     - 1,800
     - 2,000
   * - READ_TIMEOUT, 50% margin
     - 2,700
     - 3,000
   * - sweep P at that setting
     - 2,816
     - 3,072
   * - a lost read ends, counted cycles after it
     - 5,632 to 8,448
     - 6,144 to 9,216
   * - the same in time, with the port never held off
     - 6.3 to 9.4 us
     - 6.1 to 9.2 us
   * - longest response that the reset value (4,096) covers at a 50% margin
     - about 3.0 us
     - about 2.7 us

A result that finds the hand-over still busy with an earlier time-out waits one more sweep. A larger
setting keeps slow but lawful answers from timing out, which would end the lookup with TIMEOUT, drop
the answer and risk a wrong result once the tag is reused. A smaller one returns contexts and their
results sooner after a loss, and must still exceed the fabric's response time. The setting can be
changed in traffic. The sweep takes it at its next wrap, and reads in flight are then held to the
smaller of the old and the new value, so it is lowered only once the fabric answers within the new
value. Writing 0 turns the time-out off for new reads, as in release 1.1, and a lost read then waits
for a core reset. A time-out already under way still ends with its result, whatever an open pair
does.

Counters
--------

LOOKUPS, RESULTS, READS, CHECK_FAILS and DROPPED, and from release 1.2 TIMEOUTS, are 32 bits wide
and wrap. DROPPED counts transfers, two for each node dropped. A write of 1 to COUNTER_CLEAR sets
them all to 0. A steady rise of CHECK_FAILS points to torn reads from writers or to a fabric fault,
and DROPPED outside a drain to responses for contexts that awaited none. A rise of TIMEOUTS points
to transfers lost in the fabric, or to a READ_TIMEOUT below the fabric's response time, in which
case DROPPED rises with it as the late answers are dropped.

Scan and test pins
==================

In functional operation ``test_mode`` and ``scan_en`` are held at 0. In the scan shift mode both
are 1 and both clock pins carry the 100 MHz shift clock. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, chains 0 to 13 on ``clk`` and chains 14 and 15 on ``ctl_clk``. ``test_mode``
bypasses the reset synchronizers, so the reset pins act directly. The macros are not in the
chains, and their enables are held low while ``test_mode`` is 1, so their contents survive shift.
The scan ports keep 40% of the period outside the block in ``func`` (Clocks and resets gives the
figures for each grade).

Spare cells
===========

From release 1.5 the block holds 101 clusters of spare cells for metal-only fixes after tape-out.
Cluster ``cNNN`` (``c000`` to ``c100``) has two NAND2x2, two NOR2x1, two INVx2, an AOI22x1, an
OAI22x1, an XOR2x1, a BUFx4 and an SDFHx1 flop, all LVT, with every input on its TIELOx1's net
``spare_cNNN_lo`` and every output open. They are in the netlist and the GDS as
``spare_cNNN_KIND`` and carry no function. 65 clusters stand about 12 um apart in the control
band, the east strip and the band between the staging pairs, and 36 about 20 um apart elsewhere.
83 spare flops are clocked from ``clk`` and 18 from ``ctl_clk``, each on the tree of the flops
around it. Clusters c019, c020, c021, c032, c034, c036, c073, c075, c076, c077, c079, c080, c081,
c086, c087, c092, c093 and c099 lie within 12 um of the register unit. ``scripts/spare_report.py``
lists every cluster with its site and flop clock for a given layout (``make final`` writes it as
``build/layout/spare_report.txt``).

A metal-only change is an edit list (spare pins onto nets, ties broken, new nets) applied to the
release's routed DEF by ``make eco ECO=LIST``. The stage routes only the edited nets, holds every
other wire in place, and fails unless every untouched net, cell, fill cell and pin is byte for
byte the release's and the edited nets route without a DRC, wiring or antenna fault
(margam-te metal-only ECOs). The edited layout is then signed off under a configuration with a
``[frozen]`` table that keeps the base layers, pins, pin order and outline of the release, with the
same limits, and the own checks run on its netlist. A spare flop that a fix uses joins a scan chain
of its own clock in metal, and the chain description of the hand-off is written again with it.
Every hand-off view is then written again from the edited layout.

Power
=====

The block takes VDD and VSS at 0.7 V on its M9 straps, which run north to south across the whole
core, 0.8 um wide, every 5.4 um for each net. The chip's supply straps cross them every 21.6 um for
each net, VDD at y = 5.4 + 21.6k um and VSS at y = 16.2 + 21.6k um from the die's lower edge, and
drop a via on every strap of the net at each crossing. The block's static drop limit, 2.5% (17.5 mV)
on each rail, is measured from those points. The drop in the chip's grid above them adds to it and
is part of the chip's budget. On release 1.4's die, which release 1.5 keeps, the crossings give 7
heights on VDD and 6 on VSS over 50 straps of each net, 350 and 300 points, against 294 each on the
first outline.

Hand-off
========

``make handoff`` builds the hand-off set into ``build/handoff`` from the layout that ``make final``
left in ``build/layout``. It reads the layout and the derived views by their content, so it never
starts the layout flow or rebuilds the views, and a new layout is handed off by ``make final``
followed by ``make handoff``. Every session loads one corner. The extraction and the sessions that
resolve the constraints run on OpenROAD, the timer of sign-off, and all others on the router.

The figures in this section come from run handoff-7, the hand-off of release 1.6's layout
(mend-layout-11), made with the extraction and the reading of the clock gates described below. It
was made by ``make handoff handoff-check THREADS=4`` on release 1.6's layout and views, with 4
threads a session and 4 read-back jobs, and its manifest names ``45f97d1-dirty``, since the layout's
run record and pictures, documents only, were uncommitted when it was written. The two targets took
735 s together. The read-back ended with HANDOFF CHECK FAILED. Every part passes but the timing
models, which give less hold slack than flat timing at three AXI inputs (Timing models). A figure
that handoff-7 does not give names its run. That is mostly run handoff-6, the hand-off of release
1.5, whose read-back passed, run handoff-4, release 1.4's layout handed off again as these notes
describe, run handoff-3, the first hand-off of the release 1.4 layout, or run handoff-2, the
hand-off of release 1.1 at 900 MHz on the layout of run signoff-3 (clean clone of ``dd1f91f``).

Release 1.6's set is the one of handoff-7, and release 1.5's that of handoff-6. The set that
release 1.4 shipped was made as in run handoff-3, before these changes. Its SPEF is the router's
extraction, with 7.9% more wire capacitance than sign-off's (Parasitics), and its ``shift``
constraints count from reference registers that leave out the registers behind the clock gates
(Constraints). A consumer of that set should take the SPEF and the constraints from handoff-4,
which made them again from the same layout as these notes describe.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``margam_te.gds``
     - the final layout with the macros merged
   * - ``margam_te.lef``
     - abstract: the die, every signal pin on its edge and layer as placed, VDD and VSS as pins on
       their M9 straps, and an obstruction over each layer that the layout uses
   * - ``margam_te.v``
     - the scan-inserted final netlist, without fill, decap and tap cells
   * - ``margam_te_scan.txt``
     - each chain's scan-in and scan-out port, clock, length and order, and where a bit is held
       complemented
   * - ``margam_te.spef``
     - parasitics extracted from the final layout as sign-off extracts it, for every corner
   * - ``liberty/margam_te_MODE_CORNER.lib``
     - timing model of the ports for ``func`` and ``shift`` at ``SS_aged``, ``SS``, ``TT`` and
       ``FF``
   * - ``sdc/margam_te_MODE_CORNER.sdc``
     - stand-alone constraints for ``func`` and ``shift`` at each corner
   * - ``sdc/margam_te_model_MODE_CORNER.sdc``
     - the constraints that each timing model was written from
   * - ``views/``
     - the technology set-up script ``views.py`` and the four views that it derives from the kit
   * - ``reports/``
     - setup at ``SS_aged`` and hold at ``SS`` and ``FF`` in both modes, and the clock-layer report
   * - ``MANIFEST.txt``
     - size and SHA-256 of every file, and the commit that built the set (``-dirty`` when the work
       tree had changes)

The GDS is the flow's own merge. The kit carries no layout of the three SRAM macros, so their
cells in it are empty, and the chip merges the memories' layout by cell name.

Abstract and netlist
--------------------

The router's abstract writer closes each occupied layer over the whole die, M9 included, so the
supply straps lie under an obstruction. ``scripts/handoff_lef.py`` keeps only the straps (49 for
each net on the first outline, 50 on that of releases 1.4 to 1.6) in the supply pins, turns any
other supply shape into an obstruction and opens the M9 obstruction over the straps. The signal pins
are the placed pin shapes, a few tens of nanometres on a side at the die edge, and they stay inside
the obstruction of their layer as the writer leaves them. No route of the chip to them has been
tried.

The netlist is written in the same session from the final DEF, so it names the nets of the SPEF.
The scan description is traced through that netlist from each ``scan_in`` to its ``scan_out`` and
compared with the chain list of the scan stitch. Chains 0 to 13 hold 580 or 581 flops on ``clk``,
and chains 14 and 15 hold 761 on ``ctl_clk``. A scan flop drives the chain from QN, so a chain of
an odd length hands out its bits complemented.

Parasitics
----------

A session of its own extracts the final DEF on OpenROAD with the settings of sign-off's own
extraction: the platform's wire rules, their one process corner and the platform's resistance per
cut on each via layer, which neither the rules nor the technology LEF carry. One SPEF therefore
serves all four timing corners. In handoff-7 the hand-off SPEF equals byte for byte, but for its
date line, the ``SS_aged.spef`` that sign-off extracted from the same layout in the slack run of
mend-layout-11, as in handoff-4 and handoff-6. A consumer therefore times the parasitics that
sign-off timed.

Up to run handoff-3 the router extracted the SPEF in the abstract's session, with the same rules,
corner and cut resistances. That extraction is still written to the work folder
(``build/handoff_work/router.spef``) for comparison. On release 1.6's layout it holds 8.2% more wire
capacitance than OpenROAD's, summed over the 71,990 nets that both annotate
(``scripts/spef_compare.py``, capacitance in fF). The figure was 7.9% on the layouts of releases 1.4
and 1.5 (handoff-4 and handoff-6).

.. list-table:: Router's extraction against the hand-off SPEF, release 1.6's layout (handoff-7)
   :header-rows: 1

   * - nets
     - count
     - router, total
     - hand-off, total
     - ratio
     - router, ground and coupling
     - hand-off, ground and coupling
   * - clock
     - 815
     - 2,959.2
     - 2,634.7
     - 1.123
     - 2,751.2 and 208.0
     - 1,911.2 and 723.6
   * - port
     - 936
     - 990.3
     - 932.5
     - 1.062
     - 758.4 and 231.9
     - 581.7 and 350.7
   * - signal
     - 70,239
     - 101,913.4
     - 94,315.3
     - 1.081
     - 66,956.6 and 34,956.8
     - 38,426.8 and 55,888.5
   * - all
     - 71,990
     - 105,862.9
     - 97,882.5
     - 1.082
     - 70,466.2 and 35,396.7
     - 40,919.7 and 56,962.8

The inputs of the two extractions are the same, so the difference lies in the router's extractor.
Its resistance agrees within 1.7% (22.73 against 23.13 Mohm over the nets). It grounds most of what
OpenROAD keeps as coupling, and it carries more capacitance per um on the lower layers. Fitted over
the nets against their routed length, it gives 236.9 against 191.2 aF/um on M2, 179.9 against 164.2
on M3, 186.2 against 173.8 on M4, 200.5 against 186.9 on M5, 146.7 against 145.5 on M6 and 198.1
against 208.2 on M7. The effect of the extra load on timing was measured on release 1.4 only, since
no later set was made with the router's SPEF. It made the release 1.4 set pessimistic for setup and
optimistic for hold. On OpenROAD under the stand-alone constraints that set read 57.7 ps of setup
at ``SS_aged`` and 15.1 ps of hold at ``FF`` in ``func`` (handoff-3), where sign-off's record of
release 1.4 and handoff-4 both read 65.6 ps and 12.7 ps. On release 1.1's layout (runs handoff-2
and release-1.1) the router's extraction had also given 8% more (100.5 pF against 93.3 pF).

Constraints
-----------

The project's constraints count every port budget from the mean clock arrival at the block's
registers. After the tree is built, each budget names a reference register, the one whose arrival
lies nearest that mean, and a chip cannot name a register inside the block. A session for each
corner and mode therefore reads the project's constraints on the hand-off netlist and SPEF and
writes them with every reference resolved to a number. It reads them as sign-off does: on
OpenROAD, from the project's root, with one corner loaded, every clock propagated and the kit's
clock gates read as below. The reference register differs between corners and is the same in both
modes, since both modes time the same tree. In handoff-7 every register is the one that sign-off's
timing of the same layout names (the slack run of mend-layout-11), as in handoff-4 and handoff-6.

Sign-off reads the kit's integrated clock gates (``ICGx1_ASAP7_75t_R`` and its sizes) with the
condition ``(ENA) + (!ENA * SE)`` taken off their falling ``CLK`` to ``GCLK`` arc. With the kit's
condition, OpenSTA disables the gate's plain clock arc, which alone carries the rise, wherever the
condition is held true. In ``shift`` ``scan_en`` holds it true at all 45 gates of the block, so
the registers behind them get no rising clock and none of their paths is timed (4,209 of release
1.4's 9,667 registers, handoff-4).
``scripts/handoff_liberty.py`` writes copies of the corner's libraries with the same change, byte
for byte equal to sign-off's at every corner, and every OpenROAD session of the hand-off reads
those. The router passes the rise with the kit's libraries as they are, and its sessions read them
unchanged. A consumer that times the netlist in ``shift`` on OpenSTA must make the same change, or
the registers behind the gates go untimed without a warning.

Before handoff-4 the constraint sessions read the kit's libraries unchanged. In ``shift`` the mean
clock arrival then left out the gated registers, so each corner counted from another register than
in ``func`` (at ``SS_aged`` ``u_result.queue[2][19]``, 315.9 ps late and 269.5 ps early, in place of
``u_step.compared_pointer_q[34]``, 313.8 ps and 269.2 ps). Read as sign-off reads the gates, those
``shift`` constraints of release 1.4 differ from the project's by up to 3.95 ps at ``SS_aged``
(``ctl_clk`` and ``ctl_rst_n``), where the read-back allows 1 ps. The same reading explains the
clock ports' negative slack in ``shift``. On the kit's libraries OpenROAD reported no path through
``clk``, and its slack at the port, -176.8 ps at ``SS_aged``, was the slack of the clock pin of the
first gate on the tree, ``u_rsp.u_beat1_gate.u_icg/CLK``. The rise arrives there at 176.8 ps and
goes no further, so no check sets its required time, and the timer gave the pin its arrival with the
sign changed as slack. The falling edge, which alone passes the gates, read -5,184.7 ps the same
way. The router's +5,647 ps was the worst path of ``clk``. With the gates read as sign-off reads
them, both timers read the worst path at the clock ports, and in handoff-7 the two agree within
0.05 ps in ``shift`` (0.11 ps in handoff-6, Read-back check).

Sign-off's timer counts a ``-max`` budget from the reference register's late clock arrival and a
``-min`` budget from its early arrival, on inputs and outputs alike, and gives no credit for the
clock path that a launching register shares with the reference register. The resolved input
delay is the budget plus that arrival, and the resolved output delay is the budget less it. At
``SS_aged`` in ``func`` every ``clk`` budget counts from ``u_staging.staged_pointers[274]``, the
reference register of the table below, at 323.906 ps late and 277.242 ps early. The session writes
the budgets of the east output ``host_cmd_ready`` back with that register:

.. code-block:: text

   set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_staging.staged_pointers[274]$_DFF_P_/CLK}] [get_ports {host_cmd_ready}]
   set_output_delay 550.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_staging.staged_pointers[274]$_DFF_P_/CLK}] [get_ports {host_cmd_ready}]

The stand-alone file (``sdc/margam_te_func_SS_aged.sdc``) holds them resolved:

.. code-block:: text

   set_output_delay -277.242 -clock [get_clocks {clk}] -min -add_delay [get_ports {host_cmd_ready}]
   set_output_delay 226.094 -clock [get_clocks {clk}] -max -add_delay [get_ports {host_cmd_ready}]

Setup at the port is therefore required at 1,000 + 323.906 - 30 - 550 = 743.906 ps, and hold at
277.242 + 8 = 285.242 ps. Sign-off's timer gives ``host_cmd_ready`` 186.125 ps of setup slack
(falling) and 192.532 ps of hold slack (rising), under the stand-alone file and under the project's
constraints alike within 0.001 ps. The inputs launch from the same two arrivals, so
``host_cmd_key[0]``, with its 550 ps budget, is held at 873.906 ps (``-max``) and 277.242 ps
(``-min``). Each file's header names its registers.

.. list-table:: Reference registers as sign-off reads the constraints, both modes (handoff-7), clock arrival in ps, late and early (mean over the registers)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``ctl_clk``
   * - ``SS_aged``
     - ``u_staging.staged_pointers[274]``, 323.9, 277.2 (300.6)
     - ``u_regs.g_hold[22].word_q[30]``, 331.4, 284.2 (307.8)
   * - ``SS``
     - ``spare_c076_flop``, 306.3, 263.9 (285.1)
     - ``u_regs.g_hold[5].word_q[20]``, 313.6, 270.0 (291.8)
   * - ``TT``
     - ``u_request.start_out_address_q[30]``, 229.3, 197.2 (213.3)
     - ``u_regs.g_hold[8].word_q[26]``, 234.2, 201.9 (218.1)
   * - ``FF``
     - ``u_rsp.buffer_q[0][239]``, 185.3, 160.3 (172.8)
     - ``u_regs.g_hold[14].word_q[22]``, 189.0, 163.6 (176.3)

At ``SS`` the ``clk`` budgets count from one of the spare flops, which are clocked on the trees like
every other register.

The session runs on OpenROAD and not on the router, on which the other hand-off sessions but the
extraction run, because the router reads the same constraints differently and its numbers cannot
give sign-off's slack within 1 ps:

- It picks a reference register of its own for each clock at every corner, the same one in both
  modes. Only for ``ctl_clk`` at ``FF`` is it the one that sign-off picks. Their arrivals lie up to
  1.38 ps from those of sign-off's registers (``ctl_clk`` at ``SS``), in handoff-6 up to 1.29 ps
  and in handoff-4 up to 3.1 ps.
- It captures an output on the reference register's early arrival for ``-max`` and its late
  arrival for ``-min``, and then credits the path with the clock pessimism of the tree that the
  launching register shares with the reference register. The credit lies between 0 and the
  register's late less early arrival (46.7 ps for ``clk`` at ``SS_aged``, on
  ``u_tower.entry_data_q[83]``).

Apart from the small difference between the two registers, the router therefore gives an output
between 0 and that spread less slack under the project's constraints than sign-off does, up to
32.5 ps less in handoff-7 (``host_res_hops[1]`` at ``SS_aged`` in ``func``). Its reading of the
outputs is the more pessimistic one, which errs on the safe side for the repair that runs on it.
The release 1.0 hand-off resolved the budgets on the router without the credit, which made its
outputs up to 46.0 ps tighter than sign-off's reading on the layout of signoff-2.

``scripts/check_handoff.py`` times every port, the clock ports included, under each stand-alone file
and under the project's constraints on the hand-off netlist and SPEF, late and early, for a rising
and a falling port. On OpenROAD, with the constraints and the clock gates read as sign-off reads
them, the two slacks must agree within 1 ps. Sign-off's reading holds no credit that a number cannot
carry, so nothing of the difference is left to bound, and in handoff-7 the largest is 0.002 ps.
Every session also counts the registers whose clock pin misses an edge of its clock and fails on
any, since their paths would drop out of every port slack. In handoff-7 all 9,769 registers, the 101
spare flops among them, see both edges in every session. The check repeats both on the router and
bounds the difference there as well, to the span that the router's reading allows plus 1 ps. For an
input that span is the difference of the two registers' arrivals. For an output it also holds the
credit, from 0 to the router's register's late less early arrival, and a clock port, whose slack is
the worst of the paths that its clock times, takes the span of both. The delays are written to 0.001
ps, and the derates name the macros' views by their library names, which differ by corner, so there
is one file for each mode and corner. The release 1.0 columns below come from the earlier hand-off
of signoff-2's layout. The release 1.0 constraints were not read again on a later layout.

.. list-table:: Stand-alone less project slack on sign-off's timer, largest at any port, ps
   :header-rows: 1

   * - corner
     - mode
     - release 1.0, inputs
     - release 1.0, outputs
     - release 1.0, clock ports
     - release 1.6 (handoff-7), any port
   * - ``SS_aged``
     - ``func``
     - -0.22
     - -45.97
     - 0.00
     - 0.000
   * - ``SS_aged``
     - ``shift``
     - -1.98
     - -45.78
     - 0.00
     - 0.001
   * - ``SS``
     - ``func``
     - -0.98
     - -42.87
     - -19.93
     - 0.000
   * - ``SS``
     - ``shift``
     - -2.05
     - -44.05
     - 0.00
     - 0.000
   * - ``TT``
     - ``func``
     - +0.77
     - -31.94
     - -31.94
     - 0.001
   * - ``TT``
     - ``shift``
     - -1.54
     - -31.81
     - 0.00
     - 0.002
   * - ``FF``
     - ``func``
     - -0.76
     - -25.03
     - -25.03
     - 0.000
   * - ``FF``
     - ``shift``
     - -2.60
     - -26.65
     - 0.00
     - 0.000

.. list-table:: Stand-alone less project slack on the router, largest at any port (handoff-7), ps
   :header-rows: 1

   * - corner
     - mode
     - inputs
     - outputs
     - clock ports
   * - ``SS_aged``
     - ``func``
     - +0.12
     - +32.54
     - 0.00
   * - ``SS_aged``
     - ``shift``
     - +0.12
     - +32.54
     - +32.54
   * - ``SS``
     - ``func``
     - +1.38
     - +30.04
     - +5.20
   * - ``SS``
     - ``shift``
     - +1.38
     - +30.05
     - +25.87
   * - ``TT``
     - ``func``
     - +1.05
     - +23.12
     - +22.80
   * - ``TT``
     - ``shift``
     - +1.05
     - +23.12
     - +19.91
   * - ``FF``
     - ``func``
     - -0.18
     - +16.83
     - +16.83
   * - ``FF``
     - ``shift``
     - -0.18
     - +16.83
     - +14.25

On the router every difference lies within its span to 0.001 ps.

Timing models
-------------

There is a model for each mode at each corner, ``margam_te_func_CORNER.lib`` and
``margam_te_shift_CORNER.lib``, each with the cell ``margam_te`` in a library named after its file
(``margam_te_shift_SS_aged``). Each is written from its mode's stand-alone constraints at its
corner, in a session of its own, since with several corners loaded the fast model takes the slow
clock-to-output delays. Every driving cell is replaced by the input slew that it gave, the clock
ports' included, so that no driver delay enters an arc. These constraints are kept as
``sdc/margam_te_model_MODE_CORNER.sdc``.

- The setup and hold checks at the inputs hold the block's derates and no clock uncertainty.
- The clock-to-output arcs are nominal, so the chip's own derate applies to them once. The early
  arc of each output stands in the timing group that has an ``sdf_cond``.
- The reset ports keep their exception only in the constraints. Their model arcs are plain checks
  at the first stage that they reach, and the chip may treat them as asynchronous.

The timer checks a scan flop's D and SI inputs whatever ``scan_en`` holds, so both models carry the
same arcs at the data and scan ports. In handoff-7 their tables differ at the reset ports, which in
``shift`` reach their registers around the synchronizers, by up to 168 ps, at the hold checks of
``s_axil_wvalid`` and ``s_axil_bready`` by up to 5.58 ps and 1.77 ps (below), and elsewhere by at
most 0.21 ps. In run handoff-2 they also differed at ``mem_req_ready``, although flat timing of its
path is the same in both modes. The shift model's whole falling hold table for that port lay above
the func one, by 2.7 ps at ``SS_aged``, 2.4 ps at ``SS`` and 0.6 to 0.7 ps at ``TT`` and ``FF``,
from the router's model writer under the constant on a scan enable pin (open items of the README).
At ``SS_aged`` and ``SS`` that exceeded the tolerance below, so the check failed those two models.
In handoff-3 to handoff-7 the two models hold equal tables for ``mem_req_ready`` at every corner.
Why the offset went there was not examined. In handoff-7 it appears at ``s_axil_wvalid`` and
``s_axil_bready``, whose flat timing is also the same in both modes. A shift model written
without the case analysis on ``scan_en`` holds the func tables of both ports.

``scripts/check_handoff.py`` compares each model with flat timing of the netlist and SPEF under the
constraints that the model was written from, port by port, late and early, for a rising and a
falling port. Both sides are timed on the router. The clock ports, the reset ports and the four
unread address bits are left out. The tolerance is 1 ps plus the wire delay of the port net:

- The tables are written to 0.01 ps.
- The timer interpolates linearly between the tables' index points. The error is at most
  :math:`h^2 |f''| / 8` over a step :math:`h`. In run handoff-2 the checks stepped the clock and
  data slew by 5 to 25 ps around the ports' 6.4 to 45.9 ps, which gave at most 0.42 ps by the
  tables' own second differences. The clock-to-output arcs stepped the clock slew by 10 to 40 ps
  between 0 and 69 ps, which also gave at most 0.42 ps. They also stepped the load widely (at the
  west outputs from 1.3 to 4.7 fF up to 5.8 to 184 fF), where the delay is nearly linear in load.
  That error is not bounded from the tables, and the margins below cover it. The steps and the
  bound were not worked out again after handoff-2. The port slews lie between 5.6 and 31.0 ps in
  handoff-7.
- The model lumps each port net into its pin, where flat timing carries the distributed net. The
  two can differ by no more than the net's own wire delay, which in handoff-7 is up to 1.8 ps at
  the inputs and 7.0 ps at the outputs.

.. list-table:: Models against flat timing, model less flat slack (handoff-7), ps
   :header-rows: 1

   * - corner
     - slacks in each mode
     - largest, inputs
     - largest, outputs
     - least margin to the tolerance
     - result, ``func`` and ``shift``
   * - ``SS_aged``
     - 3,728
     - -14.79
     - -0.72
     - -13.68
     - fail, fail
   * - ``SS``
     - 3,728
     - -14.10
     - -0.74
     - -12.98
     - fail, fail
   * - ``TT``
     - 3,728
     - -10.12
     - -0.63
     - -9.00
     - fail, fail
   * - ``FF``
     - 3,728
     - -7.77
     - -0.57
     - -6.63
     - fail, fail

Release 1.6's models fail at three inputs of the register unit, and at each the model gives less
hold slack than flat timing, so a chip that times these ports on the models reads their hold
pessimistically. Every other slack agrees within its tolerance.

.. list-table:: Model faults of release 1.6 (handoff-7), model less flat slack, ps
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

The tolerances at these ports lie between 1.08 and 1.24 ps. At ``s_axil_arvalid`` the model writer
times one arc on the port's hold path into ``u_regs.arready_q``, from B2 to Y of the
``AO331x1_ASAP7_75t_R`` cell ``_73559_``, about 15 ps (rise) and 5 ps (fall) shorter than flat
timing does. With that arc's delay fixed in the model session and in flat timing, the two agree.
Why the writer times the arc short is not known (run handoff-7). The shift faults at
``s_axil_wvalid`` and ``s_axil_bready`` come from the writer's fault under the ``scan_en`` constant
(above). The RTL changes of release 1.6 touch no input path of the register unit. Release 1.5's
models (handoff-6) passed, with a least margin of 0.83 ps (``mem_req_addr[9]``). In run handoff-2
the shift models failed at ``mem_req_ready``, where the model gave 126.098 ps against 128.835 ps
flat at ``SS_aged`` and 118.531 ps against 120.948 ps at ``SS``, each against a tolerance of 1.455
ps.

A timer that picks the conditional arcs of the kit's cells differently reads other flat numbers.
On the earlier hand-off of signoff-2's layout, OpenROAD's timer read the models as the router
does, within 0.002 ps at every port with a path at ``SS_aged`` in both modes. That was not
repeated for runs handoff-2 to handoff-7. In handoff-7, on the same SPEF under the stand-alone
constraints at ``SS_aged``, OpenROAD's flat slacks at the ports lie from 1.8 ps below
(``ctl_rst_n`` in ``shift``, late rise) to 19.0 ps above the router's (``s_axil_wstrb[2]``, early
fall, both modes). At the clock ports they lie within 0.05 ps of the router's in ``shift``. In
``func`` ``clk`` reads 70.1 ps on OpenROAD and 69.6 ps on the router, and ``ctl_clk`` reads
110.7 ps and 110.6 ps. In handoff-6 the ports lay from 1.8 ps below to 15.8 ps above.

Timing reports
--------------

The reports come from the final DEF with the hand-off SPEF and the project's constraints, one
corner and mode a session on the router. Each gives the worst slack of every path group, the worst
slack and TNS, and then the worst 20 paths of each group in full with slew, load and fanout. Their
output paths follow the router's reading of the budgets (Constraints), which is tighter than
sign-off's.

.. list-table:: Worst slack (handoff-7), ps
   :header-rows: 1

   * - report
     - ``func``
     - ``shift``
   * - setup, ``SS_aged``
     - 59.3
     - 5,674.9
   * - hold, ``SS``
     - 37.7
     - 37.7
   * - hold, ``FF``
     - 13.4
     - 13.4

Read-back check
---------------

``make handoff-check`` runs ``scripts/check_handoff.py``, whose sessions run on the router,
except that the constraints are compared on OpenROAD too. It fails on any mismatch and on any
view, report or session that it cannot read. It checks these points:

- Every file matches its size and SHA-256 in the manifest, and no file is missing from it.
- The GDS has one top cell whose outline equals the die of the final DEF, and it holds a cell for
  every cell of the netlist, with layout in all but the three SRAM macros.
- The LEF's size equals the die, its signal pins equal the netlist's ports in name, direction,
  layer and shape, each reaches the die edge, and VDD and VSS lie on M9 clear of every
  obstruction.
- The netlist links against the kit's and the macros' LEF and Liberty.
- The SPEF annotates every net of the netlist that has a load. The drivers without a load have
  no wire. They are the unread macro data bits, unused adder carries and unread address bits, and
  from release 1.5 the open outputs of the spare cells.
- Each stand-alone SDC reads on the netlist and SPEF without a warning. Its slack at every port
  lies within 1 ps of that under the project's constraints as sign-off's timer reads them, and on
  the router within the span of the router's own reading plus 1 ps. Every register sees both edges
  of its clock on both timers.
- The models of both modes agree with flat timing as above, at each corner.

In handoff-7 the GDS and the abstract are 274.86 x 137.43 um, the abstract has 942 signal pins and
VDD and VSS on M9, the netlist links 70,529 instances and 72,241 nets, and 1,362 drivers have no
load and no wire. Of those, 1,111 are spare outputs and 251 are the logic's own. Six parts pass and
the models fail (Timing models), so ``make handoff-check`` ends with HANDOFF CHECK FAILED. Release
1.5's set (handoff-6) passed all seven. ``tests/test_check_handoff.py`` makes each part fail
once on small hand-made blocks. One of them has a clock tree, and its constraints, resolved from the
early arrival for output ``-max`` and the late one for ``-min`` as the release 1.0 hand-off did,
fail on both timers. Another has a register behind a clock gate. On the kit's libraries OpenROAD
leaves that register without a rising clock in ``shift``, read as sign-off reads the gate it passes,
and with the gate's enable held at 0 the check fails.

What the chip provides
----------------------

- Clocks. ``clk`` and ``ctl_clk`` reach the block's registers one mean arrival after the pins (the
  table under Constraints), and every port budget in these notes counts from that arrival. A neighbour's
  register clocked at that arrival has its budget for the path to or from the pin. The two clock
  pins stay aligned as Clocks and resets requires.
- Resets. ``rst_n`` and ``ctl_rst_n`` are asynchronous and are held low for at least the length
  that Clocks and resets gives, with both clocks running. The constraints bound each from its pin
  to its synchronizer to one period of its own clock, without clock latency.
- Scan. Shift runs as Scan and test pins describes, with ``test_mode`` and ``scan_en`` at 1 and
  both clock pins at 100 MHz. ``margam_te_scan.txt`` gives each chain's length, which is the number
  of shift cycles, and where a bit is held complemented.
- Supply. The chip's straps feed VDD and VSS at the points that Power gives, on the M9 straps of
  the abstract.
