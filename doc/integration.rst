======================
margam-te integration
======================

margam-te sits between the memory-fabric adapter, which abuts its west edge, and the host queue
engine across a channel on its east edge. Its registers are on an AXI4-Lite bus at the north
edge. These notes say what the neighbours, the clock and reset source and the software must do.
The ports, registers and node format are in margam-te interface, and the block's design is in
margam-te specification.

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
  response whose beat 0 was taken before the reset is completed with its beat 1 after it, because
  the engine keeps its count of beats across a core reset.

RESET_DRAIN (in ``clk`` cycles, reset value 1,024) must exceed the adapter's longest round trip,
counted from a read's request transfer to its second response transfer. The engine can have 256
reads outstanding and drains one transfer per cycle, so the round trip here includes the time to
return all of them, at least 512 cycles.

The west budget gives the adapter 450 ps of the 1.111 ns period on each side. The block's
constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and a 3 fF load on each output.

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

The east budget gives the host engine 550 ps on each side, with a ``BUFx4_ASAP7_75t_R`` driving
each input and 10 fF on each output for the channel.

Clocks and resets
=================

``clk`` (900 MHz) and ``ctl_clk`` (450 MHz) come from one root. ``ctl_clk`` is ``clk`` divided by
two outside the block, with its rising edges on rising edges of ``clk``. The block times every
path between them as a single-cycle path of ``clk``, taking the two pins as aligned. Their
difference in arrival at the pins must therefore stay within the block's hold uncertainty of
8 ps, or be given to the block as a larger uncertainty on the paths between the clocks. In the
scan shift mode both pins carry the 100 MHz shift clock.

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
       with WINDOW when they next need a read

STATUS shows CORE_RESET while the core is in reset and DRAINING during the drain. Software waits
for both to read 0 before it sets ENABLE.

Software
========

Bring-up
--------

1. Assert both resets for at least 16 ``ctl_clk`` cycles and release them.
2. Wait until STATUS reads CORE_RESET 0 and DRAINING 0.
3. Write HOP_LIMIT, RETRY_LIMIT and RESET_DRAIN where their reset values do not suit.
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

Counters
--------

LOOKUPS, RESULTS, READS, CHECK_FAILS and DROPPED are 32 bits wide and wrap. DROPPED counts
transfers, two for each node dropped. A write of 1 to COUNTER_CLEAR sets them all to 0. A steady
rise of CHECK_FAILS points to torn reads from writers or to a fabric fault, and DROPPED outside a
drain to responses for contexts that awaited none.

Scan and test pins
==================

In functional operation ``test_mode`` and ``scan_en`` are held at 0. In the scan shift mode both
are 1 and both clock pins carry the 100 MHz shift clock. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, chains 0 to 13 on ``clk`` and chains 14 and 15 on ``ctl_clk``. ``test_mode``
bypasses the reset synchronizers, so the reset pins act directly. The macros are not in the
chains, and their enables are held low while ``test_mode`` is 1, so their contents survive shift.
The scan ports keep 40% of the period outside the block.

Power
=====

The block takes VDD and VSS at 0.7 V on its M9 straps, at the points listed in its sign-off
configuration. Its static drop limit, 2.5% (17.5 mV) on each rail, is measured from those points.
The drop in the chip's grid above them adds to it and is part of the chip's budget.

Hand-off views
==============

The Makefile builds these views from a clean checkout:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the final layout with the macros merged
   * - LEF
     - abstract with the outline, pins and routing obstructions
   * - Liberty
     - timing model of the ports at ``SS_aged``, ``SS``, ``TT`` and ``FF``
   * - netlist
     - the scan-inserted final netlist
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The hand-off also holds the technology set-up script that derives the four corner views from the
installed kit, the aged-setup timing reports (``SS_aged``) and fresh-hold timing reports (``SS``
and ``FF``), and the per-layer report of clock-trunk wire.
