=========================
margam-te specification
=========================

margam-te is the remote skip-list traversal engine of the memory-disaggregation NIC. It walks
skip lists and plain linked lists held in pooled rack memory for host lookups, with 256 lookups
in flight, one per context. A lookup enters on the east edge, is started from a head-tower cache
of 64 lists, reads one 128-byte node at a time over the west edge and returns its result on the
east edge. The block is closed flat on ASAP7 at 900 MHz on the long-life views, with about
50,000 placed cells and ten SRAM macros.

What is seen at the ports and registers, the node format and the traversal rules are given in
margam-te interface. This document gives the design behind them: the units and their pipeline,
the memories, clocks and resets, the floorplan, the power grid and the budgets that the layout
must meet. The top module is ``margam_te`` with the parameter ``NUM_WINDOWS`` (8, accepted from
4 to 16).

Data flow
=========

.. code-block:: text

     west edge                                                       east edge
                                                                   +-------------+
   mem_req  <---- request <---------------- start ---------------- | host intake | <--- host_cmd
                    ^                        ^                     +-------------+
                    |                        |                            |
                    |                     tower (3 macros, 4 comparators) |
                    |                                                     |
   mem_rsp  ----> response intake ---> staging ---> step ----> result ----+---> host_res
                  (pairing, CRC)      (4 macros)     ^
                                                     |
                                     search keys (1 macro), context state (2 macros)

A lookup goes through the engine as follows:

- The host intake takes the command, checks its tag, writes the search key into the key memory
  and reads the list's tower entry and valid bit.
- The tower unit compares the key with the four tower keys and chooses the start. The start
  writes the context state and hands the first read, if any, to the request unit.
- The request unit checks the address against the windows and the hop count against HOP_LIMIT,
  and sends the read on the west edge.
- The response intake pairs the two beats of a node and computes the CRC of each. The node
  passes to the step unit, straight through when staging is empty and the step is free, and
  through the staging macros otherwise.
- The step unit checks the node, compares its key with the search key and decides. The result
  is either the next read, back to the request unit, or the lookup's result, to the result unit.

The node loop (response intake, staging, step, request) is the critical part of the design. It
runs at one node every two cycles and stays in the western part of the block, so that a beat, its
fields and the next address never cross the long axis.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - host intake
     - ``u_host``
     - command skid, the 256 in-flight flags and the tag check, key write, tower read
   * - tower
     - ``u_tower``
     - the three tower macros, four 128-bit comparators, start choice, the core side of tower
       commands
   * - response intake
     - ``u_rsp``
     - response skid, beat 0 held until beat 1, CRC-32C of each beat in one registered stage,
       pairing by arrival and dropping of unexpected pairs
   * - staging
     - ``u_staging``
     - 64-node queue in four macros, pass-through when empty
   * - step
     - ``u_step``
     - state and key read, node checks, key compare, decision, pointer select from the
       1,024-bit node, state write
   * - request
     - ``u_request``
     - arbitration of starts and steps, window check, hop bound, request skid
   * - result
     - ``u_result``
     - 8-entry result queue and the skid to the east edge
   * - registers
     - ``u_regs``
     - AXI4-Lite slave on ``ctl_clk``, configuration, counters, tower holding register

Every valid/ready pair at the edge has a two-entry skid buffer, so each port path starts or ends
at a register and no ready passes combinationally from one port to another. SRAMs, clock gates
and reset synchronizers sit behind wrappers of their own.

Pipeline
========

Latency is counted in cycles of ``clk``, from the edge that transfers the command (or the last
beat of a node) to the edge at which ``mem_req_valid`` is first 1 for the read that follows. The
counts below hold when nothing else competes for the key memory, the state memories or the
request port, so that a node passes straight through staging.

.. list-table:: Start, command to first read
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - command transferred into the command skid
   * - 1
     - tag check, search key written, tower entry and valid bit read
   * - 2
     - tower data registered
   * - 3
     - four 128-bit compares
   * - 4
     - start choice, context state written
   * - 5
     - window check and hop bound
   * - 6
     - request registered into the request skid
   * - 7
     - ``mem_req_valid`` is 1; the limit is 8

.. list-table:: Hop, last beat to next read
   :header-rows: 1

   * - cycle
     - work
   * - -1
     - beat 0 transferred; state and key reads issued
   * - 0
     - beat 1 transferred
   * - 1
     - beat registered
   * - 2
     - CRC results, node of 1,024 bits assembled
   * - 3
     - key compare, version match, own-address check
   * - 4
     - decision and pointer select
   * - 5
     - next address registered, state written
   * - 6
     - window check and hop bound
   * - 7
     - request registered into the request skid
   * - 8
     - ``mem_req_valid`` is 1; the limit is 10

A node that waits in staging reads its state and key as it leaves staging rather than on beat 0,
because a state read on beat 0 would be stale by then. The state is written before the context's
next read is issued, so the response to that read cannot overtake the write.

Throughput
----------

The engine retires one hop every two cycles. At full load the response port takes a beat every
cycle, a node enters the step every other cycle and a read leaves every other cycle. The staging
macros have one port each, so a queued node is written in one cycle (both beats) and read in
another. At that rate the staging macros are busy in every cycle.

A context has one read outstanding, so the number of contexts must cover the product of rate and
round trip. One turn of a context takes the fabric's round trip plus about 9 cycles in the engine
(beat 0 to the next request). With 256 contexts at 0.5 hops per cycle,
256 = 0.5 x (round trip + 9), which gives a round trip of about 500 cycles. Below that the
response port is the limit. The workload run uses a 400-cycle round trip, where about 50 contexts
are always waiting, and must reach 480 hops per 1,000 cycles (96% of the port rate).

Arbitration
-----------

Steps go ahead of starts on the key memory, the state memories and the request port. A start
waits, and issues no read while a node is in staging or a step read is waiting for the request
port. A start could otherwise take the fabric's read buffers that the nodes in staging need to
continue, and with a fabric of limited buffers both ports would stop. The result unit keeps a
credit of 10 (8 queue entries and the 2 skid entries), and a lookup that ends takes a credit
before it pushes its result.

Memories
========

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - words x bits
     - size (um)
     - area (um2)
     - use
   * - head tower
     - ``fakeram7_64x256``, 1RW
     - 3
     - 64 x 256
     - 33.25 x 46.80
     - 4,668
     - one 768-bit entry per list, valid bits in 64 flops
   * - node staging
     - ``fakeram7_64x256``, 1RW
     - 4
     - 64 x 256
     - 33.25 x 46.80
     - 6,224
     - 64 nodes; beat 0 in macros 0 and 1, beat 1 in macros 2 and 3
   * - search keys
     - ``fakeram_256x128``, 1RW
     - 1
     - 256 x 128
     - 16.72 x 84.00
     - 1,404
     - one key per context, written at the start, read for every step compare
   * - context state
     - ``fakeregfile_128x64``, 1R1W
     - 2
     - 128 x 64
     - 8.36 x 33.60
     - 562
     - 64 bits per context, even contexts in one, odd contexts in the other

The ten macros take 12,860 um2. Their pins are on M4 along one edge (the west edge in the
unrotated view) and they block M1 to M4.

The context state holds x's address bits [47:7] (41 bits), the level (4), the hop count (12),
the retry count (3), the read kind (2) and the list kind (1), 63 bits in all. The tower entry
layout is given in margam-te interface.

No macro word is read before it has been written. The wrappers hold chip enable and write enable
low while ``test_mode`` is 1, so scan shift never writes a macro. The kit has no usable models
for the 64x256 and 128x64 macros, so the project keeps its own behavioural models of them, with
the ports of the kit's LEF and Liberty.

Clocks, resets and test
=======================

Clocks
------

``clk`` runs at 900 MHz (1.111 ns) and ``ctl_clk`` at 450 MHz (2.222 ns). ``ctl_clk`` is divided
by two from ``clk``'s root outside the block, and its rising edges are aligned with rising edges
of ``clk``. The two clocks are therefore one synchronous system. Every path between them is
timed as a single-cycle path of the core clock, 1.111 ns, with no multicycle or false path. The
sign-off configuration declares them related clocks.

Only the register unit and the AXI4-Lite port run on ``ctl_clk``. The signals between the two
domains are these:

.. list-table::
   :header-rows: 1

   * - signals
     - direction
     - method
   * - configuration (ENABLE, limits, RESET_DRAIN, windows, tower valid bits, holding register)
     - ``ctl_clk`` to ``clk``
     - read directly from the control registers; a write takes effect at the next core edge
   * - status (core in reset, draining)
     - ``clk`` to ``ctl_clk``
     - read directly from core registers
   * - counter events
     - ``clk`` to ``ctl_clk``
     - two registered copies, ``event_now`` and ``event_previous``
   * - tower commit and read-back
     - both ways
     - four-phase request and acknowledge

The plan had the core follow the phase of ``ctl_clk`` with a toggle register. We dropped it,
because the crossings above need no phase. The core registers each cycle's events (commands
taken, results taken, reads taken, check failures, dropped transfers) in ``event_now`` and shifts
them into ``event_previous`` at the next edge. At every ``ctl_clk`` edge each counter adds both
copies. A ``ctl_clk`` edge falls on every second ``clk`` edge, so the two copies hold the events
of the two core cycles since the last ``ctl_clk`` edge, and each core cycle is counted once. A
counter clear in the same ``ctl_clk`` cycle wins.

A tower command is a level on ``tower_request`` with its list and kind held stable. The core acts
on it once, when the tower macros are free, and raises ``tower_acknowledge``, holding the
read-back data stable. The register unit then loads the holding register (read-back) or sets the
valid bit (commit) and drops the request, the core drops the acknowledge, and only then is the
AXI4-Lite write response sent. While the core is in reset its acknowledge stays low, so the
command waits and is carried out when the reset ends. A core reset between the core's action
and the register unit's view of the acknowledge can make the core act twice. This is harmless,
because a commit and a read-back give the same result when repeated. A commit that clears the
valid bit needs no core action.

Resets
------

Both resets are active low. Each pin enters a two-flop synchronizer of plain flops on its own
clock, so assertion and release each take two cycles of a running clock. The reset then spreads
as a synchronous reset through registered stages. The synchronizer flops are not scan flops, and
``test_mode`` bypasses them.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` (core)
     - every lookup (without a result), the in-flight flags, command and result queues, skids,
       staging, the pairing state, the event registers and the tower acknowledge
     - registers, counters, tower entries and valid bits, macro contents
   * - ``ctl_rst_n`` (control)
     - every register and counter, the holding register, the tower valid bits, a waiting tower
       command
     - the core, its lookups and the macros

After a core reset the engine drains for RESET_DRAIN cycles. It takes every response transfer,
drops it and counts it in DROPPED, and takes no command. After a control reset ENABLE is 0 and
every window is disabled, so lookups in flight end with WINDOW at their next read.

Each reset must be held for at least 16 ``ctl_clk`` cycles (32 ``clk`` cycles) with both clocks
running. The synchronizer takes 2 cycles and the reset stages a few more. Every unit is cleared
in one reset cycle, because no memory is cleared. The 16 cycles therefore hold every unit in
reset for well over ten core cycles, longer than any pipeline or skid that must empty, and
longer than a ``ctl_clk`` cycle of the tower handshake.

Scan
----

Every register but the reset synchronizers is a scan flop. There are 16 chains, 14 on ``clk``
(``scan_in[13:0]``, ``scan_out[13:0]``) and 2 on ``ctl_clk`` (``scan_in[15:14]``,
``scan_out[15:14]``), so no chain crosses clocks. In the ``shift`` mode ``test_mode`` and
``scan_en`` are 1 and both clock ports carry the 100 MHz shift clock. Clock gates take their test
enable from ``scan_en``. The macros are not in the chains.

With the planned 7,000 flops, about 1,800 are on ``ctl_clk`` (holding register, windows,
counters), so the two ``ctl_clk`` chains hold about 900 flops each and the 14 core chains about
370. A load takes about 9 us at 100 MHz and is set by the ``ctl_clk`` chains. These are
estimates until the first synthesis.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide east-west as it is tall, at 53% starting utilization.
Utilization counts the synthesized netlist's cell area and the macro area against the core area,
measured by the project's own script at the floorplan. The core is sized from them:

- core area = (12,860 um2 + cell area) / 0.53
- width = sqrt(2 x core area), height = width / 2

The plan's estimate of about 4,000 um2 of synthesized cells gives 31,800 um2, a core of about
252 by 126 um. The first synthesis fixes the cell area, and the outline then follows from it. The
coordinates below are given for the estimate and scale with the core.

Macros
------

Macros are placed in rows and channels from the data flow. Each macro's pin edge faces the logic
that uses it, across a channel at least 10 um wide for the hold buffers on its inputs. Every
macro has a 2 um keep-out on its sides without pins. Where the standard-cell rows cross a
channel, the rows in it are at least 14 um long after the keep-outs, because the tap insertion
leaves shorter rows without taps. Macros are placed R0 (pins west) or MY (pins east), never turned
by 90 degrees, because their pins are on M4.

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 0 to 20
     - response intake, CRC, request skid and window check, beside the 581 west pins
   * - 20 to 101
     - staging in two facing pairs, macros 0 and 1 on the south edge and 2 and 3 on the north
       edge; in each pair the western macro is MY and the eastern one R0, with a 14 um channel
       between them; the step logic and node mux in the band between the pairs
   * - 101 to 150
     - search-key macro (R0, 84 um tall) on the south edge at x 116.5, 16 um from the backs of
       the staging macros; the even state register file (R0) above it, and the odd one (R0) at
       x 141, facing the back of the even one
   * - 152 to 233
     - tower macro 0 (MY) at x 152 and macro 1 (R0) facing it across a 14 um channel on the
       south edge, macro 2 (R0) on the north edge above macro 1; the comparators and the start
       choice in the channel and north of macro 0
   * - 233 to 252
     - host intake, result queue and skids, beside the 217 east pins

The control registers sit on the north edge between the key column and tower macro 2, under the
AXI4-Lite pins. The start pipeline and the result queue cross the middle in the band between the
south and north macro rows.

The plan put the second state register file in the band between the staging pairs. At the
estimated height that band is 126 - 2 x 46.8 = 32.5 um, less than the register file's 33.6 um,
so the two register files stand side by side above the key macro instead. The key macro and one
register file take 121.6 um of the 126 um height with their keep-outs.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``mem_req_*`` (58), ``mem_rsp_*`` (523)
     - 581
     - M4, M6
   * - east
     - ``host_cmd_*`` (144), ``host_res_*`` (73)
     - 217
     - M4, M6
   * - north
     - ``s_axil_*`` (106), ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in`` (16), ``scan_out`` (16)
     - 144
     - M5, M7

The 942 pins are spread evenly along each edge. The west pins keep ``mem_rsp_data`` in bit order
with the control, tag and request pins in the middle, next to the request skid. The clock pins
are on the north edge above the west third, where most registers are. The AXI4-Lite pins are
above the control registers and the scan pins beside them.

Power grid and IR drop
======================

The cells' rails are on M1 and M2. Power straps are on M8 (east-west) and M9 (north-south) only,
so M1 to M7 stay free for signals. VDD and VSS straps run in pairs, starting at 0.5 um wide, with
a pair pitch of 10.8 um (40 rows) on M8 and 12 um on M9. Via stacks join the M9 straps to every
rail of their net that they cross and to the macros' M4 power stripes. The supply enters at
points on every M9 strap, 20 um apart along it, which sign-off is given as the sources. The IR
check at the first placement confirms the pitch.

The static drop limit is 2.5% of 0.7 V, 17.5 mV, on each rail at TT. The block is one level, so
the whole limit applies from the source points to every cell and macro. The power is the
workload run's, with 3 mW added for each 64x256 and 128x64 macro and 5 mW for the 256x128 macro,
32 mW (46 mA) in all. The four staging macros draw 12 mW of it within the west half.

Sizes and margins
=================

Core clock
----------

Setup is closed on the ``SS_aged`` view (the SS tables scaled by 1.05) with 5% OCV on cells and
nets. Of the 1.111 ns period, the 30 ps setup uncertainty leaves 1.081 ns, or about 1.03 ns of
delay before the 5% late derate. A register's clock-to-output (about 70 ps for LVT at
``SS_aged``) and setup (about 40 ps) leave about 920 ps of gates and wire per stage. The RTL
keeps to about 20 gate levels between registers and registers every macro output before any
logic.

Paths between the clocks are single-cycle paths of 1.111 ns. They have 1.081 ns into ``clk`` and
1.051 ns into ``ctl_clk``, whose setup uncertainty is 60 ps. Hold is closed on the fresh SS and
FF views with 8 ps uncertainty.

Ports
-----

Port budgets are counted from the mean clock arrival at the registers. The registers on port
paths must sit near that mean, so they are on one balanced level of the tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside, after uncertainty
   * - west, ``mem_*``
     - ``clk``
     - 450 ps
     - 631 ps
   * - east, ``host_*``
     - ``clk``
     - 550 ps
     - 531 ps
   * - north, ``s_axil_*``
     - ``ctl_clk``
     - 1.1 ns of 2.222 ns
     - 1,062 ps
   * - north, ``scan_*``, ``test_mode``
     - their chain's clock
     - 40% of the period
     - 637 ps on ``clk``, 1,273 ps on ``ctl_clk``, about 5.9 ns in ``shift``

Inside each budget the port has one input buffer or output buffer and the wire to its register,
which stands beside the pins. In the functional mode ``scan_en`` and ``test_mode`` are timed like
any other input, so their buffer trees must reach every scan flop, clock gate and macro wrapper
within the 637 ps.

SRAM paths
----------

The macros have only a typical timing view, so sign-off derates them by a further 10%, and the
aged view by 1.05. Their read clock-to-output of 218 ps becomes about 252 ps (estimate). The
macros' clock pins hang on an early tap of the tree, about 60 ps ahead of the registers. A read
into a register then has about 1.14 ns. The read takes 252 ps of it, which leaves about 0.85 ns
for the wire, the pass-through mux and the register's setup (estimate). A path into a macro has
about 1.081 - 0.060 - 0.055 = 0.966 ns after the 50 ps setup (55 ps derated, estimate).

The macros' 50 ps hold (55 ps derated) and the 8 ps hold uncertainty are covered mostly by the
early tap. Its advance shrinks at FF to about 30 ps, and the registers' clock-to-output of about
35 ps covers the rest, so at most one or two hold buffers go on a macro input (estimate).

Transitions, Vt and layers
--------------------------

- Maximum transition is 70 ps on data nets and 45 ps on clock nets. The nets that need care are
  the search-key broadcast to the four 128-bit comparators and the select lines of the 1,024-bit
  node mux. The RTL duplicates those select registers, one copy for every 64 bits of the mux.
- SLVT cells are at most 35% of the cells, and LVT is unrestricted. Synthesis maps to LVT and
  repair may use SLVT on the node loop.
- Signals use M1 to M7 and power M8 and M9. Clock trunks, every clock net from the pin to the last
  buffer level, are routed on M5 to M7 only, with double width and double spacing. Leaf nets to
  flops and macros are routed freely.

Writers and node reuse
======================

The engine reads nodes while software inserts and removes them, and it keeps no record of refused
pointers. A writer follows three rules:

- A new node is written completely before it is linked, and it is linked from level 0 upwards.
  A node is unlinked from its top level downwards and keeps its pointers until its memory is
  reused.
- Every rewrite of a node puts a new version into both beats, so a read that sees half of a
  rewrite fails its checks and is repeated.
- A node's memory may be reused only after the node is unlinked on every level, any tower entry
  that names it is updated, and every lookup accepted before then has returned its result.

A node reused too early passes every check when a walk reaches it through an old pointer, and its
key and pointers then send the walk elsewhere. The engine cannot detect this, so the last rule is
for the writer. margam-te integration gives the sequence.

Verification
============

- The reference model (``model/``) follows margam-te interface. It encodes nodes with their CRCs,
  holds a memory image, the tower and the registers that matter, and runs one lookup at a time
  to its status, value and hop count. Faults and writers can act on any read. Its own tests run
  under pytest.
- The directed cases (``tests/cases/``) are generated by a script that computes every expected
  result with the model. They hold skip lists of 1 to 12 levels, chains, empty and invalid lists,
  the design review's lists, window boundaries and the hop bound.
- The node-read protocol and the step pipeline are model-checked in Murphi. The models, what they
  found and the decisions taken for them are in margam-te protocol models.
- The self-checking testbench is written from this document and margam-te interface by another
  author than the RTL's. Its runs are lists (the directed cases), checks (node faults, retries
  and writers), resets (each reset alone and both together, at the minimum length, in
  mid-traffic, in each cycle of a transfer between the clocks, and an access in the first cycle
  after each), workload (all 256 contexts over a 400-cycle round trip, printing
  ``FIGURE hops_per_kcycle`` and giving the activity for power, and a part with a fabric that
  holds only 128 reads, which must run to the end), latency (one lookup at a time,
  printing ``FIGURE hop_latency_cycles`` and ``FIGURE start_latency_cycles``), tags (tag reuse
  and blocking) and registers (AXI4-Lite decode, tower commands and counters).
- Gate-level runs use the synthesized and final netlists with the macros filled at random. A
  short four-state simulation checks that no control output is unknown after reset, and a scan
  shift simulation passes a pattern through every chain and checks that no macro enable moves.
