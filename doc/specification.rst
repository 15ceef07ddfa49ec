=========================
margam-te specification
=========================

margam-te is the remote skip-list traversal engine of the memory-disaggregation NIC. It walks
skip lists and plain linked lists held in pooled rack memory for host lookups, with 256 lookups
in flight, one per context. A lookup enters on the east edge, is started from a head-tower cache
of 64 lists, reads one 128-byte node at a time over the west edge and returns its result on the
east edge. The block is closed flat on ASAP7 on the long-life views, at 900 MHz in release 1.2
and at 1 GHz in release 1.3, with ten SRAM macros and about 59,000 placed cells.

What is seen at the ports and registers, the node format and the traversal rules are given in
margam-te interface. This document gives the design behind them. The top module is
``margam_te``. Its parameter ``NUM_WINDOWS`` is set to 4 and accepted from 4 to 16.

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

- The host intake takes the command into its skid and checks its tag. The tower unit reads the
  list's tower entry and valid bit, and the search key is written into the key memory.
- The tower unit compares the key with the four tower keys and chooses the start. The start
  writes the context state and hands the first read, if any, to the request unit.
- The request unit checks the address against the windows and the hop count against HOP_LIMIT,
  and sends the read on the west edge.
- The response intake takes the two beats of a node in arrival order and computes the CRC of
  each. The node goes straight to the step when staging is empty and the step has room, and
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
     - command skid, the 256 in-flight flags and the tag check
   * - tower
     - ``u_tower``
     - the three tower macros, four 128-bit comparators, start choice, the core side of tower
       commands
   * - response intake
     - ``u_rsp``
     - response buffer, beat pairing, CRC-32C of each beat, the 256 awaited-read flags and the
       dropping of unexpected pairs; from release 1.2 also the time-out state of each context,
       the sweep, the offer and the open pair's age
   * - staging
     - ``u_staging``
     - 64-node queue in four macros, the straight path into the step; from release 1.2 also the
       hand-over of timed-out contexts
   * - step
     - ``u_step``
     - key and state memories, step tokens, node checks, key compare, pointer select from the
       node, decision, state write; from release 1.2 also the time-out decision
   * - request
     - ``u_request``
     - arbitration of starts and steps, window check, hop bound, request skid, result credits
   * - result
     - ``u_result``
     - 8-entry result queue and the skid to the east edge
   * - registers
     - ``u_regs``
     - AXI4-Lite slave on ``ctl_clk``, configuration, counters, tower holding register; from
       release 1.2 also READ_TIMEOUT and TIMEOUTS

Every valid/ready pair at the edge has a two-entry buffer, a skid buffer or, on the response
port, a two-entry buffer with pointers, so each port path starts or ends at a register and no
ready passes combinationally from one port to another. SRAMs, clock gates
and reset synchronizers sit behind wrappers of their own.

From release 1.3 no handshake input steers the enables of wide data registers. A skid's spare
entry loads its input in every cycle in which it is empty, and its output entry loads the spare
or the input in every cycle in which it is free. A response buffer entry, with its shadow tag,
loads the port in every cycle in which the buffer is ready and the write pointer selects it. The
valid flags and pointers move only on a transfer, exactly as before, so they alone say whether the
data counts, and no cycle changes at any port. At 1.000 ns ``host_cmd_valid``, ``mem_req_ready``,
``host_res_ready`` and ``mem_rsp_valid`` had reached these enables through 10 to 17 gates and
buffers, and 79 of release 1.2's 115 failing endpoints were theirs (run census-1ghz). The data
flops then toggle with the port's data while no transfer is under way, which the workload's
power includes.

Pipeline
========

Latency is counted in cycles of ``clk``, from the edge that transfers the command (or beat 1 of a
node) to the first edge at which ``mem_req_valid`` is sampled 1. The testbench counts it the
same way. The tables number the edges after the transfer and hold when nothing else competes for
the key memory, the state memories or the request port.

Start
-----

.. list-table:: Start, command to first read
   :header-rows: 1

   * - edge
     - work
   * - 1
     - tag check, tower entry and valid bit read, four copies of the search key registered
       beside the comparators
   * - 2
     - tower entry registered
   * - 3
     - four 128-bit compares
   * - 4
     - start choice
   * - 5
     - window check and hop bound, context state written
   * - 6
     - read registered into the request skid, ``mem_req_valid`` rises

The testbench sees ``mem_req_valid`` at edge 7, a start latency of 7 cycles against the limit of
8. The search key is written into the key memory in any cycle before edge 5 in which no step
reads it. A start waits for its key write, and the next command enters the tower only after it.
The start path takes one command every two cycles.

Hop
---

.. list-table:: Hop, beat 1 to next read
   :header-rows: 1

   * - edge
     - work
   * - 0
     - beat 1 transferred, beat 0 leaves the response buffer with its CRC (at this edge or
       earlier) and issues the state and key reads
   * - 1
     - beat 1 and its CRC registered, state and key registered
   * - 2
     - node checks, key compare in two 64-bit halves, own-address check and pointer select
   * - 3
     - decision
   * - 4
     - window check and hop bound, state written
   * - 5
     - read registered into the request skid, ``mem_req_valid`` rises

The testbench sees ``mem_req_valid`` at edge 6, a hop latency of 6 cycles against the limit of 10.

A node that waits in staging reads its state and key as it leaves staging, in the same cycle as
the staging macros, because a state read on beat 0 would be stale by then. Its fields, state and
key are registered at the next edge, and it reaches the compare at the edge after. The state is
written in the cycle in which the read enters the window stage, so the response to that read
cannot overtake the write.

Every node takes one of three step tokens when its state and key reads are issued, and returns
it when its decision leaves the window stage or its pair turns out to be dropped. The tokens
bound the nodes between read issue and the window stage to three, the number of stages that can
hold a node while the request port stalls, so a node that reaches the compare always finds room.

Response port
-------------

``mem_rsp_ready`` is the response buffer's own ready. Beat 0 leaves the buffer only when staging
or the step has room for its node, and that room is reserved as it leaves. Beat 1 then leaves the
buffer as soon as it arrives. When staging is full, beat 0 waits at the buffer's head, the buffer
fills and ``mem_rsp_ready`` falls.

The route of a node, straight or through staging, is chosen as beat 0 leaves the buffer, before its
awaited flag is looked up. From release 1.2 a time-out can still move a straight node into staging
while it waits for beat 1 (see Offer and hand-over). A pair for a context that awaits no read is
dropped, and it gives its token or staging entry back after beat 1. Whether a pair is dropped is
judged as of the cycle in which beat 0 was taken at the port. The response intake keeps the tag of
each buffer entry and notes a read taken for that tag while the transfer waits, so a pair that
arrived before its context's read is dropped even if the read is taken before the pair leaves the
buffer. A read taken in the same cycle as beat 0 counts as not yet outstanding.

The pairing follows margam-te interface, Reads and responses. The CRC of the transfer at the
head of the buffer decides whether a trusted beat 0 ends the waiting pair, so the CRC, its
compare and the pairing decision sit in one cycle, ahead of the buffer's pointers and the pairing
registers. The buffer keeps its data in two entries chosen by pointers, so this decision steers
only a few flops and no data enables. The second beat's registers load whenever a transfer stands
in second place, whether or not it ends the pair. A first transfer that is closed alone leaves
through the same path as a pair one cycle later, as a node that fails its checks or as a dropped
pair, so staging and the step see the usual sequence.

Throughput
----------

The engine retires one hop every two cycles. At full load the response port takes a beat every
cycle, a node enters the step every other cycle and a read leaves every other cycle. The staging
macros have one port each, so a queued node is written in one cycle (both beats, once beat 1 is
in) and read in another. A node leaves staging only in a cycle that writes none.

A context has one read outstanding, so the number of contexts must cover the product of rate and
round trip. One turn of a context is the fabric's round trip (request transfer to beat 1) plus
the 6 cycles of the hop latency. With 256 contexts at 0.5 hops per cycle,
256 = 0.5 x (round trip + 6), which gives a round trip of about 500 cycles. Below that the
response port is the limit. The workload run uses a 400-cycle round trip, where about 50 contexts
are always waiting, and must reach 480 hops per 1,000 cycles (96% of the port rate).

.. list-table:: Measured on the RTL
   :header-rows: 1

   * - figure
     - testbench run
     - limit
     - RTL
   * - hops per 1,000 cycles
     - workload
     - at least 480
     - 499
   * - hop latency (cycles)
     - latency
     - at most 10
     - 6
   * - start latency (cycles)
     - latency
     - at most 8
     - 7

Arbitration
-----------

Steps go ahead of starts on the key memory, the state memories and the request port. A start's
key write waits for a cycle without a step read, and a start enters the window stage only while
no decision is waiting. A start issues its read only when staging is empty, counting reserved
entries but not the entry of a diverted straight node whose second beat is still to come (see
Read time-out), and no step read is in the request unit's window stage. The rule keeps starts from
taking the fabric's read buffers while staged lookups wait for them. Deadlock freedom does not
rest on it (see Protocol models). Note that a step read already in the request skid does not
hold a start back, so a start's read can follow it into the skid.

The result unit keeps a credit of 10 (8 queue entries and the 2 skid entries), and a lookup that
ends takes a credit before it pushes its result.

Read time-out (release 1.2)
===========================

Release 1.2 adds the read time-out of margam-te interface, Read time-outs. The release 1.1 RTL,
testbench and scripts stay as they are, so ``make`` still builds release 1.1. Release 1.2 is
built from a copy of the RTL with the time-out's patch applied. Ports, outline, macros and clocks
do not change. The time-out was planned as a functional ECO on the release 1.1 routed database.
The first design, with interval boundaries that moved all 256 contexts at once, an ending flag
per context and a find-first, did not fit that layout (run eco-1), and the sweep described here
replaced it. The sweep's ECO did not fit either, so release 1.2 is laid out anew (see Release 1.2
layout). Everything in this section is from release 1.2.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - response intake (``u_rsp``)
     - a phase flag beside each awaited flag, the sweep pointer and step count, the visit with
       its 256-to-1 read, answered compare and registered actions, the offer and its wait count,
       the age of the open pair
   * - staging (``u_staging``)
     - takes the offer to the step as a pseudo-node on the staged route, ahead of nodes once it
       is urgent
   * - step (``u_step``)
     - the time-out decision
   * - registers (``u_regs``)
     - READ_TIMEOUT and TIMEOUTS
   * - top (``margam_te``)
     - the TIMEOUTS event beside the other counter events

Assumptions
-----------

- The fabric keeps the contract of margam-te interface, Read time-outs. A response later than
  that is dropped or taken as a new read's node, as that section states, and the design does
  nothing more about it.
- One context is looked at in each step, so each context needs only one new flag and its
  next-state gates. The step count, the 256-to-1 read, the answered compare and the offer are
  built once.
- Two flags per context are enough. The first design needed a third, the ending flag, to hold a
  finished time-out until the find-first handed it over. Here a time-out ends only at a visit
  that finds the offer empty, and that visit's write takes its context to idle, so the timed-out
  state itself does the waiting.
- The release 1.1 awaited flag is one of the two, so the flag lookup as beat 0 leaves the
  response buffer, and its timing, do not change.
- The hop count of a TIMEOUT result lies in the context state, whose read port belongs to the
  step. A timed-out context therefore goes through the step as a pseudo-node, which reads the
  state, takes a step token and a result credit, and leaves like any decision that ends a lookup.

Sweep pointer and step count
----------------------------

The sweep sits in the response intake. A counted cycle is one in which ``mem_rsp_ready`` is 1.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - ``step_last_q``
     - 8
     - last count of a step, S - 1: 0 for READ_TIMEOUT 0, else (READ_TIMEOUT - 1) >> 8
   * - ``moving_q``
     - 1
     - READ_TIMEOUT is not 0, so visits move reads on and wraps age the open pair
   * - ``step_count_q``
     - 8
     - counted cycles left in the step, running down to 0
   * - ``step_end_q``
     - 1
     - the next counted cycle ends the step, registered one count ahead
   * - ``sweep_pointer_q``
     - 8
     - the context that the current step visits
   * - ``pointer_last_q``
     - 1
     - the pointer is at 255, so the current step ends in the wrap

- A visit is a counted cycle with ``step_end_q`` set. The pointer then steps by one, from 255
  to 0.
- The wrap is the visit with ``pointer_last_q`` set. The visit to context 254 sets that flag and
  the wrap clears it. At the wrap ``step_last_q`` and ``moving_q`` load from READ_TIMEOUT, and
  the step count and ``step_end_q`` load from the new last count, so the next sweep runs wholly
  on one value.
- Any other visit reloads the step count from ``step_last_q``, and any other counted cycle
  counts it down.
- A core reset sets the pointer to 0, clears ``pointer_last_q`` and loads the rest as a wrap
  does, with the step count at the step's last count. Context 0 is therefore visited in the S-th
  counted cycle after the reset.

``step_end_q`` and ``pointer_last_q`` are registered a count and a step ahead, which keeps the
count's compare and a compare of the pointer off the paths that start at the visit. This matters
most for the wrap, since an aging wrap can close the open pair and so reaches the pairing and the
take (see Open pair age). READ_TIMEOUT reaches the core as a quasi-static setting, read directly
from the control register like HOP_LIMIT, and the load at the wrap is what makes a write take
effect there. The last count needs only a decrement of the upper byte and a zero test of the
lower one.

Context state
-------------

.. list-table::
   :header-rows: 1

   * - ``awaiting_q[i]``
     - ``phase_q[i]``
     - state
     - meaning
   * - 1
     - 0
     - AWAIT_NEW
     - awaited, no visit since the read was taken
   * - 1
     - 1
     - AWAIT_OLD
     - awaited, one visit seen
   * - 0
     - 1
     - TIMED_OUT
     - time-out under way, pairs that the tag begins are dropped
   * - 0
     - 0
     - IDLE
     - no read awaited

Each cycle the first of these rules that applies sets the next state of context i:

.. list-table::
   :header-rows: 1

   * - priority
     - event
     - next state
   * - 1
     - core reset
     - IDLE
   * - 2
     - a read with tag i taken on the request port
     - AWAIT_NEW
   * - 3
     - the release 1.1 clear, one cycle after a kept first transfer with tag i left the response
       buffer (``arrived_q`` with ``arrived_tag_q`` equal to i)
     - IDLE
   * - 4
     - the write of a visit to i, in the cycle after the visit (see The visit)
     - AWAIT_NEW becomes AWAIT_OLD, AWAIT_OLD becomes TIMED_OUT, TIMED_OUT becomes IDLE
   * - 5
     - otherwise
     - unchanged

The visit is decided in the visit's cycle and written to the flags in the next cycle. The decision
is registered in three action flags, ``visit_move_q``, ``visit_expire_q`` and ``visit_end_q``, one
for each row of the table in The visit. In the next cycle any of them writes context i through a
16 by 16 decode (``visit_row`` and ``visit_column``) of ``sweep_pointer_q`` - 1, which names the
visited context once the pointer has moved on, so no register holds the visited pointer. The
write sets ``awaiting_q[i]`` to ``awaiting_q[i]`` and not ``phase_q[i]``, and ``phase_q[i]`` to
``awaiting_q[i]``. This is one step along the states above, taken from the context's own flags
whichever action flag is set, and it leaves IDLE as it is. Each context adds one AND gate to its
update.

A read sets only ``awaiting_q[i]``. It is taken only for an idle context, because its tag stays in
flight until its result is taken, so its phase flag is already 0 and no rule covers a read for a
context in phase 1.

The clear also wipes a time-out. A first transfer marked beat 1 that leaves the response buffer
in the cycle of the visit that times its read out still reads the awaited flag set, so its pair
is kept. Its clear lands in the next cycle together with the visit's write, and wins. The node
then fails its checks and gives the lookup's one result. The awaited flag is still set in that
next cycle, so a first transfer with the tag that leaves the buffer then would be kept as well.
To drop it, the time-out marks the tag in ``shadow_seen_q``, for each buffer entry with that tag
and for a transfer with it taken at the port in the visit's cycle, as release 1.1 marks a read
taken while a transfer waits. From the cycle after the write the awaited flag itself is clear.

The visit
---------

The visited context's two flags are read through one 256-to-1 multiplexer a cycle ahead of the
visit, at the pointer's next value, into ``visited_awaited_q`` and ``visited_phase_q``. The copy
is loaded each cycle. This keeps the multiplexer off the path into the flags. A read taken for
that context in the cycle before the visit is folded into the copy as AWAIT_NEW. A clear is not
folded in. A clear in the cycle before the visit leaves a copy that shows an awaited state, and
the visit's write then steps the context's own flags, which are IDLE and stay so. A stale
AWAIT_OLD copy with no answer left also marks the tag in ``shadow_seen_q`` as a time-out does.
The context awaits no read then, and its next read is taken some cycles after the visit, so the
marked transfers arrived ahead of that read and would be dropped in any case. A timed-out context
is cleared only in the cycle after the visit that timed it out, never in the cycle before its
next visit, so the copy never loads the offer for a context that is no longer timed out.

From the copy, the visit sets an action flag and loads the offer as follows:

.. list-table::
   :header-rows: 1

   * - copy
     - action flag
     - set when
     - offer
   * - AWAIT_NEW
     - ``visit_move_q``
     - ``moving_q``
     - 
   * - AWAIT_OLD
     - ``visit_expire_q``
     - ``moving_q`` and not answered
     - 
   * - TIMED_OUT
     - ``visit_end_q``
     - the offer is empty (``offer_valid_q`` 0)
     - loaded with the pointer
   * - IDLE
     - none
     - never
     - 

The offer loads at the end of the visit's cycle and not from the action flags, so it is valid
from the next cycle, at whose end the write takes the context to IDLE. The hand-over below counts
from the visit.

A read taken in the visit's cycle needs no term of its own. It is taken for an idle context, some
cycles after the clear that made it idle, so the copy shows IDLE and the visit sets no action
flag. An answered AWAIT_OLD context is left as it is, and the clear of its flag follows.

Answered compare
----------------

The visited context is answered when one of four terms holds, each an 8-bit compare with
``sweep_pointer_q``:

- the port: a transfer taken (``port_take``) with ``mem_rsp_tag`` equal and ``mem_rsp_data[64]``
  0;
- either response-buffer entry: valid, its ``shadow_tag_q`` equal and its bit 64 0;
- the pending clear: ``arrived_q`` with ``arrived_tag_q`` equal.

An entry's valid is taken from the buffer's count and write pointer, to keep these loads off the
read pointer's path through the CRC.

A transfer marked beat 0 is thus seen without a gap from the port to the clear of its flag: in
the buffer from the edge that takes it until the cycle in which it leaves, and as the pending
clear in the next cycle. Only the beat bit is used, not the CRC, which keeps the compare out of
the CRC's cycle. A corrupted beat 1 with the visited tag no longer counts, which closes R8
(margam-te design review, Read time-out (release 1.2)). An untrusted transfer marked beat 0 in
second place does count and begins no pair, so no clear follows and the read times out one sweep
later.

The port term is the one input path that the time-out adds. It runs from ``mem_rsp_tag`` and
``mem_rsp_data[64]`` through the compare to three flops, ``visit_expire_q`` and the two
``shadow_seen_q``, against the west input budget. It does not reach the 256 flags, which
``visit_expire_q`` writes in the next cycle.

Offer and hand-over
-------------------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - ``offer_valid_q``
     - 1
     - set by a visit that ends a time-out, cleared by the take
   * - ``offer_tag_q``
     - 8
     - the context whose time-out ended
   * - ``offer_wait_q``
     - 4
     - cycles that the offer has stood untaken, 0 while it is empty
   * - ``offer_urgent_q``
     - 1
     - set in the cycle after the wait count reaches 15, cleared by the take

The offer is thus urgent from its 17th cycle, after it has waited 16 cycles. The wait counts clock
cycles, not counted cycles, because the point is to bound the delay that nodes cause, and nodes
move in every cycle.

Staging takes the offer (``timeout_take``) with a free step token (``step_room``), or in any cycle
in which a straight node waits for its second transfer. The test for such a node is
``straight_waiting`` = ``bypass_pending_q`` and ``pair_open`` and not ``pair_ending``, where
``pair_open`` is the pairing's ``second_beat_q`` and ``pair_ending`` is set when the pair is open
and not begun in the drain, and a transfer stands at the buffer head, or the first transfer was a
lone beat 1, or the pair's age closes it. Note that ``bypass_pending_q`` alone would be the wrong
test. It stays set through the straight node's compare, the cycle after its pair ends, when the
node no longer waits.

A straight node that waits holds the step's key and state registers, and with READ_TIMEOUT 0 in
force its second transfer may never come, since no wrap ages the pair. The offer therefore takes
it over (``divert``):

- ``token_return`` gives back the node's token in the cycle in which the pseudo-node takes one, so
  the take needs no free token, and the pseudo-node's reads replace the node's key and state.
- The node clears ``bypass_pending_q``, sets ``write_pending_q`` and takes a queue entry. The queue
  is empty while a straight pair is open, so the entry is always free.
- The node's second transfer writes the entry as for a staged node, and the node reads its key and
  state again as it leaves the queue.
- Until that transfer comes, ``diverted_q`` keeps the entry out of ``staging_empty``, so starts
  go on as they do beside a straight node. Counted at once, the entry would stop every start, and
  with READ_TIMEOUT 0 and a lost beat 1 no start could issue the read whose response closes the
  pair (margam-te design review, Reset entry and time-out take-over).

Without a straight node waiting the offer's priority depends on its wait:

- Not urgent: staging also needs a cycle in which no node starts at the response buffer
  (``node_start``) and no node leaves the queue (``read_now``). Nodes go first.
- Urgent: the offer goes ahead of both. While it is urgent no beat 0 goes straight
  (``bypass_ok`` falls), so a beat 0 takes a queue entry or waits at the buffer head when the
  queue is full, and ``read_now`` waits while the offer can go. ``mem_rsp_ready`` keeps its
  release 1.1 rule, because holding it low would shut out the beat 1 that a straight node waits
  for (margam-te design review, Read time-out (release 1.2), S1).

The issue tag is the queue's with ``read_now``, the buffer head's with a straight start, and the
offer's otherwise.

The bound of margam-te interface, Read time-outs, follows from the release 1.1 step pipeline,
with the host taking results:

- A node takes its token when its reads issue in cycle c and returns it in c+5, as its decision
  leaves the window stage, so ``tokens_q`` counts it in cycles c+1 to c+5 and the token is free
  for an issue in c+6. The straight, staged and pseudo-node paths all reach the compare at c+2.
- With three tokens, all three held in cycle u means three issues in cycles u-5 to u-1. The
  earliest is at u-3 or before, so without a stall of the request port a token is free by u+3.
- A stall of the request port holds the node in the window stage, and the nodes behind it,
  until the request skid has room. Once the port takes the read at the skid's head, the skid's
  registered ready rises at the next edge and the node leaves in the next cycle, so counting
  only cycles with ``mem_req_ready`` 1 the free token still comes within 3 of them.
- A straight node that waits for its second transfer never holds the offer back, so once the
  offer is urgent every cycle with a free token is a take cycle.

A visit in cycle v thus gives an offer from v+1, urgent from v+17 and taken by v+20, where the
cycles from v+17 on count only with ``mem_req_ready`` 1. The result enters the result queue 5 cycles
after the take (see TIMEOUT result path), given a result credit, so the worst case under full load
is v+25. With no other traffic the take is at v+1, the result enters the result queue at v+6 and
``host_res_valid`` rises at v+8. In the workload and latency runs no read times out, so their
figures stay those of release 1.1.

Open pair age
-------------

One flag beside the pairing registers, ``pair_aged_q``, is cleared when a pair begins
(``first_exit``) and by a core reset, and set at an aging wrap while a pair is open
(``second_beat_q``). An aging wrap is a wrap with ``moving_q`` 1, which is the value of the sweep
that the wrap ends. At an aging wrap where the flag is set, the pair is still open, no transfer
stands at the buffer head and the pair was not begun in the drain, the pairing closes the pair
alone (``pair_expired``), by the same path as a release 1.1 lone first transfer. Staging and the
step then see a node that fails its checks, or a dropped pair. With READ_TIMEOUT 0 in force no
wrap ages a pair (margam-te design review, Read time-out (release 1.2), S3).

Only one pair can be open at a time, so its age is one flag, moved at the wrap. Because the sweep
never stops, the wrap always comes, whatever the offer does (margam-te design
review, Read time-out (release 1.2), S2).

TIMEOUT result path
-------------------

A taken offer goes down the staged route as a pseudo-node with its tag. It issues the key and
state reads and takes a token as a staged node does, and reaches the compare two cycles later as
a staged node marked time-out and not intact. For such a node the decision issues no read and
gives status 6 TIMEOUT, value 0 and the hop count from the state, which counts the reads issued
for the lookup, the lost one included. The decision leaves through the request unit like any
decision that ends a lookup, with a result credit. The node is not a check failure and does not
count in CHECK_FAILS, and it counts once in TIMEOUTS as its result enters the result queue. The
tag is freed when the host takes the result, as in release 1.1. This path is the first design's,
unchanged.

.. list-table:: Hand-over to result queue, with no stall
   :header-rows: 1

   * - cycle
     - work
   * - c
     - staging takes the offer, key and state reads issued, token taken
   * - c+1
     - state read data out of the register file
   * - c+2
     - state registered, compare stage as a staged node marked time-out
   * - c+3
     - decision: no read, TIMEOUT, hops from the state
   * - c+4
     - the request unit takes the decision into its window stage
   * - c+5
     - result pushed into the result queue with a credit, TIMEOUTS event, token returned

The offer is loaded at most once per step, so with no other traffic the pseudo-nodes of a sweep
are at least one step apart. With a step of one counted cycle a visit in the cycle after a load
finds the offer still full, so loads are at least two cycles apart and the pseudo-nodes hold at
most three tokens, which the token count allows.

Registers, counter and resets
-----------------------------

READ_TIMEOUT is word 7 and TIMEOUTS word 13 of the register unit, on ``ctl_clk``. TIMEOUTS is the
sixth event counter after the five at words 8 to 12. Its event is registered in the top with the
others (``event_now`` and ``event_previous`` grow to six bits), is counted as the others are, and
is cleared by COUNTER_CLEAR and by the control reset.

A core reset clears the phase flags with the awaited flags, the pointer and ``pointer_last_q``,
the visited copy, the three action flags, the offer's valid, wait and urgent registers and the
pair age. It loads the step count, ``step_end_q``, ``step_last_q`` and ``moving_q`` from
READ_TIMEOUT, which it keeps like the counters. ``offer_tag_q`` has no reset and travels under
``offer_valid_q``. The time-out marks in staging and the step have none either and travel under
the valid flags of their stages, which the core reset clears, so no pseudo-node outlives it. A
control reset sets READ_TIMEOUT to its reset value, which the core loads at its next wrap, and the
counters, TIMEOUTS included, to 0. The sweep runs on. Every new register is cleared or loaded in
one reset cycle, so the minimum reset length of Resets stands.

Size
----

The estimate below was made before the RTL. Synthesis with the release 1.1 settings sets the
ECO's goals, which allow at most 1.5 times the cells it adds.

.. list-table:: New flops, estimate
   :header-rows: 1

   * - part
     - clock
     - flops
   * - phase flags
     - ``clk``
     - 256
   * - sweep pointer, step count and end flag, last count, moving flag
     - ``clk``
     - 8 + 8 + 1 + 8 + 1
   * - visited copy
     - ``clk``
     - 2
   * - offer (valid, tag, wait count, urgent)
     - ``clk``
     - 1 + 8 + 4 + 1
   * - open pair age flag
     - ``clk``
     - 1
   * - time-out marks in staging and the step, the top's TIMEOUTS event
     - ``clk``
     - 3 + 2
   * - READ_TIMEOUT
     - ``ctl_clk``
     - 16
   * - TIMEOUTS
     - ``ctl_clk``
     - 32

That is 304 new flops on ``clk`` and 48 on ``ctl_clk``, 352 in all, against 674 in the first
design.

.. list-table:: New cells, estimate
   :header-rows: 1

   * - part
     - cells
   * - phase flags and their next-state gates, with the visit decode (about 5 a context)
     - 1,300
   * - two 256-to-1 multiplexers for the visited copy, with the read fold
     - 350
   * - answered compare (four 8-bit compares)
     - 50
   * - sweep pointer, step count, last count and wrap
     - 100
   * - offer, wait count and urgent flag, pair age
     - 40
   * - staging and step changes (take, issue tag, marks, TIMEOUT decision)
     - 50
   * - READ_TIMEOUT and TIMEOUTS with their decode, counter and read-back
     - 210
   * - total
     - about 2,100

The per-context gates dominate, and only they scale with the contexts. The estimate is about 35%
of the first design's 5,980 cells.

Sweep, as synthesized
~~~~~~~~~~~~~~~~~~~~~

The patch adds 308 flops on ``clk`` and 48 on ``ctl_clk``, 356 in all. That is four more than
the estimate, the three action flags of the visit and ``pointer_last_q``, which keep the port and
the wrap off long paths. Synthesized with the release 1.1 settings (``make eco-synth``, patch of
``5492b6b``):

.. list-table:: Sweep, patched synthesis
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - added
     - estimate
   * - cells
     - 38,335
     - 40,732
     - 2,397
     - about 2,100
   * - registers
     - 9,301
     - 9,657
     - 356
     - 352
   * - area with the macros (um2)
     - 18,431.8
     - 18,775.0
     - 343.2
     - 

About 1,860 of the added cells are the new logic, under the estimate. The rest comes from
synthesis restructuring release 1.1 logic that gains loads from the new logic. The ECO's goal is
therefore at most 3,595 added cells.

First design, as synthesized
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first design's patch added 626 flops on ``clk`` and 48 on ``ctl_clk``, 674 in all: 256 phase
flags, 256 ending flags, an interval counter of 18 flops, 80 flops of find-first stage 1, the
offer's 10 flops, the pair age and the marks. Synthesized with the release 1.1 settings
(``make eco-synth`` at ``99c7e76``):

.. list-table:: First design, patched synthesis
   :header-rows: 1

   * - figure
     - release 1.1
     - first design
     - added
   * - cells
     - 38,335
     - 44,315
     - 5,980
   * - registers
     - 9,301
     - 9,975
     - 674
   * - area with the macros (um2)
     - 18,431.8
     - 19,095.0
     - 663.2

The plan's estimates of about 520 new flops and 2,000 to 3,000 new cells were low for that
design. In the ECO the new flops are scan flops, stitched into the existing chains and clocked
from existing leaf buffers of their clock trees, so the trees get no new level.

Release 1.2 layout
------------------

Neither design's ECO fits the release 1.1 routed database, so release 1.2 is laid out anew.

- The first design's ECO ends after repair at global route with 29% of the die over routing
  capacity and setup at -2.15 ns at ``SS_aged``. The router's own ECO command refuses the change,
  with 30% of the die over capacity against 3% before (run eco-1).
- The sweep's ECO misses its bars at global route after repair. In run eco-2 setup is -1.337 ns
  at ``SS_aged`` and 4.0% of the die is over routing capacity, against release 1.1's 2.3%. Run
  eco-3 adds a timing-driven spread of the new cells and resizing of start cells within their
  footprint, and ends worse, at -2.161 ns and 17.5% (run eco-2 records both).

In both designs the new logic wants the channels around the state register files, where the
release 1.1 routes already fill the tracks. The ECO stays a listed miss (margam-te design review,
Read time-out (release 1.2), R10).

Release 1.2 goes through the release 1.1 flow with the same floorplan, pins, constraints and
scripts (``make final``; ``make release-1.2-final`` while release 1.2 was a patch). Two stages
run on the routed database before fill, as stages of the flow:

- a trunk reroute of the one clock trunk net that detailed routing took 0.1 um onto M4, which
  routes that net again with its runs on M6 and M7;
- an electrical repair of the 5 nets that extraction finds over the 70 ps slew limit, with 7
  buffers, because the flow's repair judged slew on global routes.

The layout has 59,310 cells and 9,201.7 um2 of cells placed, against release 1.1's 55,672 and
8,559.1. The flow reports setup +0.041 ns at ``SS_aged`` and hold +0.008 ns at ``FF``. Release
1.2 was signed off under a separate configuration with the limits of release 1.1, and its
sign-off figures are those of run release-1.2; on the main line, ``signoff/margam_te.toml`` is
its configuration.

The cases that cover the time-out are named in margam-te design review, Read time-out
(release 1.2).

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
     - 64 nodes, beat 0 in macros 0 and 1, beat 1 in macros 2 and 3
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

The ten macros take 12,859 um2. Their pins are on M4 along one edge (the west edge in the
unrotated view), and they block M1 to M4.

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

``clk`` runs at 900 MHz (1.111 ns) and ``ctl_clk`` at 450 MHz (2.222 ns) in release 1.2. Release
1.3, the 1 GHz grade, runs them at 1 GHz (1.000 ns) and 500 MHz (2.000 ns), and these two periods
are all that the grades' constraints differ in. ``ctl_clk`` is divided by two from ``clk``'s root
outside the block, and its rising edges are aligned with rising edges of ``clk``. The two clocks
are therefore one synchronous system. Every path between them is timed as a single-cycle path of
the core clock, 1.111 ns or 1.000 ns, with no multicycle or false path. The sign-off
configuration declares them related clocks.

Only the register unit and the AXI4-Lite port run on ``ctl_clk``. The signals between the two
domains are these:

.. list-table::
   :header-rows: 1

   * - signals
     - direction
     - method
   * - configuration (ENABLE, limits, RESET_DRAIN, windows, tower valid bits, holding register,
       and READ_TIMEOUT from release 1.2)
     - ``ctl_clk`` to ``clk``
     - read directly from the control registers, a write takes effect at the next core edge
       (READ_TIMEOUT is loaded at the sweep's next wrap)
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
taken, results taken, reads taken, check failures, dropped transfers, and from release 1.2
TIMEOUT results) in ``event_now`` and shifts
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
clock. A common stage and one registered copy per unit follow. The synchronizer flops are not
scan flops, and ``test_mode`` bypasses them.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` (core)
     - every lookup (without a result), the in-flight and awaited-read flags, command and result
       queues, skids, staging, the step tokens, the event registers and the tower acknowledge;
       from release 1.2 also the time-out states, the sweep pointer, the offer and the pair age
     - registers, counters, tower entries and valid bits, macro contents
   * - ``ctl_rst_n`` (control)
     - every register and counter, the holding register, the tower valid bits, a waiting tower
       command
     - the core, its lookups and the macros

After a core reset the engine drains for RESET_DRAIN cycles. It takes every response transfer,
drops it and counts it in DROPPED, and takes no command. After a control reset ENABLE is 0 and
every window is disabled, so lookups in flight end with WINDOW at their next read.

A core reset clears the response pairing. The fabric may still owe beat 1 of a pair whose beat 0
was taken before the reset. That beat arrives in the drain, where a trusted beat 1 is closed
alone and any other transfer is paired and dropped. A pair begun in the drain is dropped whole.
The drain ends when RESET_DRAIN runs out, and a drain pair still open then, with no transfer
waiting, is closed, so no lost beat can hold the engine.

Each reset must be held for at least 16 ``ctl_clk`` cycles (32 ``clk`` cycles) with both clocks
running. The synchronizer and reset stages take 4 cycles, and every unit is cleared in one
reset cycle, because no memory is cleared. Each valid and ready output is gated with its unit's
reset copy, so a port closes in the first cycle of that unit's reset and not one cycle later, when
its ready or valid flop clears. The 16 cycles therefore hold every unit in reset for
well over ten core cycles, longer than any pipeline or skid that must empty, and longer than a
``ctl_clk`` cycle of the tower handshake.

Scan
----

Every register but the reset synchronizers is a scan flop. There are 16 chains, 14 on ``clk``
(``scan_in[13:0]``, ``scan_out[13:0]``) and 2 on ``ctl_clk`` (``scan_in[15:14]``,
``scan_out[15:14]``), so no chain crosses clocks. In the ``shift`` mode ``test_mode`` and
``scan_en`` are 1 and both clock ports carry the 100 MHz shift clock. Clock gates take their test
enable from ``scan_en``. The macros are not in the chains.

With four windows the design has about 9,300 scan flops, 1,474 of them on ``ctl_clk`` (holding
register, windows, counters). The two ``ctl_clk`` chains hold 737 flops each and the 14 core
chains 558 or 559. A load takes about 7.4 us at 100 MHz and is set by the ``ctl_clk`` chains.

Size
====

The first synthesis, at ``NUM_WINDOWS`` 8 on the ``SS_aged`` views, gave 37,930 cells, among
them 9,592 flops, 61 clock gates and the 10 macros. They take 18,129 um2 with the macros, of
which the standard cells are about 5,570 um2. Each window costs about 410 cells:

.. list-table::
   :header-rows: 1

   * - ``NUM_WINDOWS``
     - 4
     - 8
     - 12
     - 16
   * - synthesized cells
     - 36,202
     - 37,930
     - 39,439
     - 41,166

Layout adds about 45% to the synthesized count. Most of the added cells are buffers behind x1
drivers that the 70 ps transition limit needs at the aged corner, where an x1 output carries
only about 20 um of wire, then hold cells and the scan-enable tree. Every setting therefore
lies above 50,000 placed cells. ``NUM_WINDOWS`` is set to 4, the nearest to 50,000, and the
planned size is corrected to the measured one: 55,672 placed cells in the final layout of run
signoff-3, from 38,325 after synthesis. Nothing was added to reach a size.

To keep the added cells few, synthesis takes inverters from INVx2 up, so that a flop's output
inverter carries its placed loads, and timing-driven placement keeps none of its own repair
buffers. The resizer stage after placement buffers what still breaks a limit, with the density
at 0.65 so that the logic stays together. The scan-enable tree is built of BUFx12f leaves of 32
pins under two levels of eight. Hold repair after the tree may use the delay cells HB1xp67 to
HB4xp67, which the platform's list otherwise bars. Run area-1 counts the cells by class and
judges each of these.

The command fields have a 0 ps minimum budget into the command skid. Each field's net feeds the
spare entry's register and, through the free entry's select, the output entry, which is the
setup-critical path, so the flow's hold repair is kept off the skid's D nets and leaves the
spare entry short at FF. From release 1.4 a stage on the routed database, after the electrical
repair, extracts the layout and puts one HB1xp67 in front of each endpoint under 18 ps at FF, on
that endpoint's own pin, so the net's other loads keep their arrival. An endpoint whose setup at
``SS_aged`` would keep less than 10 ps after the cell's slow delay (taken as 40 ps) gets none.
On release 1.4's layout the stage adds 404 cells, the command skid's spare entry among them, and
hold at FF rises from +4.6 to +12.7 ps in sign-off (run trial-53).

The channel between the two south tower macros, about 20 by 47 um, holds the register unit and
the tower's write path. The repairs, the tree and the hold stage add about 30 points of density
there after the global placement. Placed at the common density, the channel ended above 90%,
and the hold stage's cells found no free site within 9 to 29 um of their pins, which broke the
slew limit on the register unit's scan nets. From release 1.6 a partial blockage of 70% covers
the channel in the global placement alone (the detailed placer would take it as a hard one), so
the channel holds about 45% after the global placement and about 75% at the end. The hold stage
puts each delay cell at its endpoint's pin, and a last stage extracts the result again and
repairs the nets over the slew limit, with the delay cells kept at their size. On release 1.6's
layout the hold stage adds 143 cells, the last stage none, and sign-off reads hold at FF as
+13.6 ps (run mend-layout-11).

The plan's estimate of about 4,000 um2 of synthesized cells was low, so the outline grew.

Floorplan
=========

The floorplan is written by ``flow/floorplan.py``, which finds the macros by master and instance
name in the synthesized netlist, and checked on the placed design by
``scripts/check_floorplan.py``. The check holds the placed die to the frozen die and fails when
the starting utilization lies outside 53% +/- 1.5 points.

Outline
-------

The die is a rectangle exactly twice as wide east-west as it is tall, on the row and site grid,
and its core holds the freeze netlist at 53% starting utilization. Utilization counts the
synthesized netlist's cell area and the macro area against the core area. The core sits 2.16 um
inside the die on every side, a whole number of rows, sites and M4 tracks, so a die of exactly
2:1 needs a core width of twice its height plus 4.32 um.

The outline of release 1.4 is frozen at release 1.3's synthesized netlist, since the RTL is
unchanged. That netlist has 41,071 cells of 6,218.43 um2 and 12,858.97 um2 of macros, 19,077.40 um2
in all, which is the area that the floorplan script sizes the core for (``FROZEN_AREA_UM2``):

- core area = 19,077.40 um2 / 0.53 = 35,995 um2
- (2h + 4.32) x h = core area gives h = 133.08 um, rounded to 493 rows of 0.27 um (133.11 um)
- core width = 2 x 133.11 + 4.32 = 270.54 um, 5,010 sites of 0.054 um

This gives a core of 270.54 by 133.11 um (36,012 um2), which the freeze netlist fills to 52.98%,
and a die of 274.86 by 137.43 um (37,774 um2). The sized area and the frozen die that the check
holds the placed design to are set together, because either one alone gives a die that the check
rejects.

.. list-table:: Outline by freeze
   :header-rows: 1

   * - 
     - releases 1.0 to 1.3
     - release 1.4
   * - freeze netlist, cells and macros
     - 18,250 um2 (5,391 um2 of cells at RTL freeze)
     - 19,077.40 um2 (release 1.3's 6,218.43 um2 of cells)
   * - core
     - 264.60 x 130.14 um, 482 rows, 34,435 um2
     - 270.54 x 133.11 um, 493 rows, 36,012 um2
   * - die
     - 268.92 x 134.46 um, 36,159 um2
     - 274.86 x 137.43 um, 37,774 um2 (+4.5%)
   * - release 1.3's netlist starts at
     - 55.40%
     - 52.98%

The first outline was frozen at RTL freeze and kept, so later netlists were reported against it.
Release 1.2 then added the read time-out, which changed the function after that freeze, and its
netlist started at 55.43% and release 1.3's at 55.40%, outside the check's 1.5 points. The target
is the 53%, and the die follows from it, so the outline is frozen again at release 1.3's netlist.
Releases 1.0 to 1.3 are rebuilt from their own commits, whose limits files hold the outline that
they were signed off on. The coordinates below are in um of the die.

Macros
------

Macros are placed in rows and channels from the data flow. Each macro's pin edge faces the logic
that uses it, across a channel at least 10 um wide. Their pins are on M4, so they are never
turned by 90 degrees. R0 and MX face the pins west, MY and R180 east. Every macro has a 1.08 um
keep-out (4 rows, 20 sites) on all sides, and a gap under 5 um between a macro and the core edge
or another macro is blocked.

A north macro is placed on the highest row at which it fits under the core's top edge and its
pins fall on the M4 track grid. That grid recurs every 8 rows (2.16 um), so the north macros move
in steps of 2.16 um and not with the core's height. In release 1.4 the north staging pair and
tower 1 stand at y 87.48 um, 0.99 um under the core's top edge at 135.27 um, and both register
files at y 101.52 um, 0.15 um under it. Both slivers are blocked. Against release 1.3 (y 85.32 and
97.20 um) they moved up by 2.16 and 4.32 um, while the core grew by 2.97 um. The south macros stand
at y 2.16 um.

.. list-table:: Macro columns, release 1.4
   :header-rows: 1

   * - x (um)
     - contents
   * - 2.16 to 22.14
     - Response intake, CRC, request skid and window check, beside the west pins.
   * - 22.14 to 108.63
     - Staging in two pairs, macros 0 (MY) and 1 (R0) on the south edge at x 22.14 and 75.38,
       and 2 (R180) and 3 (MX) on the north edge at the same x and y 87.48. Both macros of a pair
       face one 20 um pin channel (55.39 to 75.38). The step logic and the node mux sit in the
       channels and in the band between the pairs.
   * - 108.63 to 145.36
     - The key column: a 10 um channel, then the key SRAM (R0) at (118.64, 2.16) on the south
       edge, and both state register files (R0) on the north edge, the even one at
       (118.64, 101.52) and the odd one at (137.00, 101.52) behind a 10 um channel of its own
       (127.00 to 137.00).
   * - 145.36 to 166.21
     - Control registers under the AXI4-Lite pins. The start path and the result queue cross
       the middle here.
   * - 166.21 to 252.71
     - Towers 0 (MY, south) and 1 (R180, north, y 87.48) at x 166.21, and tower 2 (R0, south)
       at x 219.46, facing tower 0 across a 20 um channel (199.46 to 219.46) that holds the
       comparators and the start choice.
   * - 252.71 to 272.70
     - Host intake, result queue and skids, beside the east pins.

The staging pairs and the key column are placed from the west edge and the towers from the east
edge, so the 5.94 um that the core gained in width all goes to the control band, and the towers
move east by as much. Against release 1.3 the bands change as follows:

.. list-table:: Bands between macros
   :header-rows: 1

   * - band
     - release 1.3 (um)
     - release 1.4 (um)
   * - between the staging pairs (y 48.96 to 87.48)
     - 36.36
     - 38.52
   * - key column, key SRAM to register files (y 86.16 to 101.52)
     - 11.04
     - 15.36
   * - control band, key column to towers (x 145.36 to 166.21)
     - 14.91
     - 20.85
   * - west and east pin edges (die height)
     - 134.46
     - 137.43

The staging channels are 20 um wide because each pair has 1,042 pins in its channel. At 12 um
global routing overflowed, with 1,243 tracks over capacity against 339 at 20 um.

The key SRAM's pins cover its whole 84 um west edge. At the plan's x of 107 um they would have
faced the backs of the staging macros, so the key column stands 10 um east of them.

The key SRAM (84 um) and both register files (33.6 um each) stacked with their pins west need
151 um, more than the 133 um core. The plan put the odd register file in the band between the
staging pairs. Both register files now stand in the key column instead, side by side on the north
edge, nearest the step and start logic that read and write them, and the band is left to the node
mux. A trial at global route gave +124 ps against +84 ps and 236 against 339 tracks over the
adjusted capacity with the file beside the key column (margam-te runs, floorplan channels).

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

The pin placer orders the pins within each edge. ``clk`` and ``ctl_clk`` are placed above the
west third, where most registers are. The AXI4-Lite pins are above the gap between the key column
and the towers, over a span of at least 20 um. In release 1.4 the west and east edges are
137.43 um long and the north edge 274.86 um, the clocks lie within x 0 to 91.62 um and the
AXI4-Lite pins within x 145.36 to 166.20 um.

Spare cells
===========

From release 1.5 the layout holds 101 clusters of spare cells, so that a fix after tape-out can
be wired in the metal layers alone. Every cell, fill cell and tap is then a base layer and stays
where it is. A cluster is one tie cell and eleven spares, all LVT, since the implant cannot change
in a metal-only fix. The sizes are the smallest that the flow may use and that drive 4 to 20 fF
within the 70 ps transition limit at ``SS_aged``, because a spare that turns out too weak cannot
be upsized later.

.. list-table::
   :header-rows: 1

   * - cells
     - instance names
     - use in a fix
   * - 2 NAND2x2, 2 NOR2x1, 2 INVx2
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``
     - any gate, an inversion
   * - AOI22x1, OAI22x1
     - ``aoi22``, ``oai22``
     - a two-way select, an and-or term into an existing bit
   * - XOR2x1
     - ``xor2``
     - compares, parity
   * - BUFx4
     - ``buf``
     - a long new net, a hold delay
   * - SDFHx1
     - ``flop``
     - a new register bit
   * - TIELOx1
     - ``tie``
     - holds every spare input at 0

The cells of cluster ``cNNN`` are named ``spare_cNNN_`` and the name in the table, and its tie
drives the net ``spare_cNNN_lo``. A cluster takes two rows, 3.08 um wide, and 1.56 um2. Every spare
input is on the tie's net, the flop's D, SI and SE among them, and every spare output is open.
The flop's clock pin is on the tree of the clock of the logic around it, so that a fix which uses
it changes no clock connection. Spare flops are in no scan chain.

Sites
-----

``flow/floorplan.py`` writes a grid point for each cluster from the macro table. Where fixes are
likeliest the grid is about 12 um, elsewhere about 20 um. Each area is cut into tiles of that
pitch, and a tile's point is the free site nearest the centre of its free area. A sparse tile gets
a cluster only for free area that no earlier cluster reaches within 20 um. The placement hook puts
each cluster on the nearest two free rows within 10 um of its point.

.. list-table:: Spare clusters, release 1.5 (run trial-spares-4, ``scripts/spare_report.py``)
   :header-rows: 1

   * - area
     - extent (um)
     - pitch
     - clusters
     - largest distance from a site (um)
   * - control band (registers, start path, result queue)
     - x 145.36 to 166.21
     - 12 um
     - 22
     - 10.4
   * - east strip (host intake, result skid)
     - x 252.71 to 272.70
     - 12 um
     - 22
     - 9.9
   * - band between the staging pairs (step logic, node mux)
     - x 22.14 to 108.63, y 48.96 to 87.48
     - 12 um
     - 21
     - 11.1
   * - every other part of the core
     -
     - 20 um
     - 36
     - 20.4

The distance is the Manhattan gap from a standard-cell site to the nearest spare cell. The
report fails an area whose largest distance exceeds its reach by more than a quarter.

Clocks
------

The hook joins each spare flop to ``clk``. Once placement is final, the tree's prepare hook moves
a spare flop to ``ctl_clk`` where more than half of the 16 scan flops nearest to it are on
``ctl_clk``, and the tree then takes it as a sink of that clock. Release 1.5 has 83 spare flops
on ``clk`` and 18 on ``ctl_clk``.

The placer puts the register unit between the towers (x 161 to 246 um, y 22 to 133 um) and not
under the AXI4-Lite pins, so the ``ctl_clk`` spares follow it there. The first planned fix (three
sticky error flags in STATUS, set when their counters count and cleared with them) needs about 3
``ctl_clk`` flops and 20 gates in the register unit. The clusters within 12 um of a register unit
cell must hold at least twice that. In release 1.5 these are the 18 clusters c019, c020, c021,
c032, c034, c036, c073, c075, c076, c077, c079, c080, c081, c086, c087, c092, c093 and c099, with 11
``ctl_clk`` flops and 180 gates.

Flow
----

The clusters are made in the hook after the first global placement, after the scan chains are
stitched, so that no chain takes a spare flop. They are placed FIRM, so the later global and
detailed placements place the logic around them. The spare gates, the ties and the tie nets are
dont_touch from the start. The flops stay free until the tree is built, because a dont_touch flop
stops the tree builder, and are dont_touch from the tree's post hook on. The electrical and hold
stages on the routed database also keep off every instance named ``spare_c*``.

The floorplan check and the scan shift check leave spare flops out of the chain rule and fail a
spare flop whose D, SI or SE is off its cluster's tie, or that a chain names.
``scripts/spare_report.py`` reports the clusters of a layout and fails any spare connection other
than its tie and its clock.

Cost
----

The spares take 1,212 cells and 157.6 um2, so the starting utilization is 53.41% with them
against 52.98% without, on the same die. Their leakage is within the figures' rounding: release
1.5 leaks 1.398 mW against release 1.4's 1.404 mW, since the layout around them came out with
fewer hold buffers. The clock trees have 101 more sinks, and the workload's power is 0.23 mW
higher, 0.18 mW of it in the clock (run signoff-8).

Using a spare
-------------

A fix connects spare pins to nets and breaks their tie connections, and the metal-only stage
routes only the nets that it touched. A spare flop that a fix uses is stitched in metal into a
chain of its own clock, between two flops of that chain near it (SI from the earlier flop's QN,
its QN to the later flop's SI), with SE on the nearest leaf of the scan-enable tree. The chain list
of the hand-off is written again with it, so that every register but the reset synchronizers
stays a scan flop.

Power grid and IR drop
======================

The cells' rails are on M1 and M2, and the straps on M8 and M9 only, so M3 to M7 carry only signals
and via stacks. The M9 straps run north-south, 0.8 um wide, one of each net every 5.4 um, so that
the narrowest macro (8.36 um) always has a whole strap of both nets. The M8 straps run east-west
over lanes of two removed rows, one lane every 10.8 um (40 rows) from row 20, with the nets taking
turns. At 493 rows the lanes are at rows 20 to 460 (12 lanes), and 32 rows lie above the last one
(21 at the first outline's 482 rows). A strap over live rails would block the via stacks of the
other net's rails, which is why the rows under it are removed. Via stacks join the M9 straps to
every rail of their net and to the macros' M4 power rails, at most two stacks at each crossing.

The two state register files, which draw the most current for their size and set the worst drop,
take a stack at every crossing of their M4 rails from release 1.3, their own macro grid, and keep it
as they move up with the north edge. At 1 GHz the VDD drop at the odd file fell from 2.49% to 1.90%
with it (run trial-1ghz). Release 1.3 was signed off at 1.90% on VDD and 1.31% on VSS (run
signoff-6), on the first outline. Release 1.4's figures are in the README.

The supply enters on every M9 strap every 21.6 um along it, VDD at y = 5.4 + 21.6k um and VSS
at y = 16.2 + 21.6k um from the die's lower edge. The core of release 1.4 has 50 straps of each
net. VDD enters at 7 heights, the last at 135.00 um just under the core's top edge, and VSS at 6,
since its next height of 145.80 um lies beyond the die. That gives 350 points on VDD and 300 on
VSS, against 294 each (49 straps at 6 heights) on the first outline. These points are given to
sign-off as the sources.

The static drop limit is 2.5% of 0.7 V, 17.5 mV, on each rail at TT. The block is one level, so
the whole limit applies from the source points to every cell and macro. The power is the
workload run's, with 3 mW added for each 64x256 and 128x64 macro and 5 mW for the 256x128 macro,
32 mW (46 mA) in all. The four staging macros draw 12 mW of it within the west half.

Sizes and margins
=================

Core clock
----------

Setup is closed on the ``SS_aged`` view (the SS tables scaled by 1.05) with 5% OCV on cells and
nets. The 30 ps setup uncertainty comes off the period, and the rest is divided by 1.05 for the
late derate. A register's clock-to-output (about 70 ps for LVT at ``SS_aged``) and setup (about
40 ps) then leave the gates and wire of one stage:

.. list-table::
   :header-rows: 1

   * - core stage
     - 1.111 ns (release 1.2)
     - 1.000 ns (release 1.3)
   * - after the setup uncertainty
     - 1.081 ns
     - 0.970 ns
   * - before the late derate
     - 1.030 ns
     - 0.924 ns
   * - gates and wire
     - about 920 ps
     - about 810 ps

The release 1.2 RTL keeps to about 20 gate levels between registers and registers every macro
output before any logic. At the same 46 ps a level, the 1.000 ns stage holds about 17 levels.

Paths between the clocks are single-cycle paths of the core period. The constraints put the 60 ps
setup uncertainty on both directions between the clocks as well as on ``ctl_clk`` itself, so these
paths have 1.051 ns at 1.111 ns and 0.940 ns at 1.000 ns. Hold is closed on the fresh SS and FF
views with 8 ps uncertainty, the same in both grades.

Ports
-----

Port budgets are counted from the mean clock arrival at the registers. The registers on port
paths must sit near that mean, so they are on one balanced level of the tree. The outside budgets
are the same in both grades, so the shorter period comes entirely out of the inside, which is the
period less the outside budget and the setup uncertainty (30 ps on ``clk``, 60 ps on
``ctl_clk``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside at 1.111 ns
     - inside at 1.000 ns
   * - west, ``mem_*``
     - ``clk``
     - 450 ps
     - 631 ps
     - 520 ps
   * - east, ``host_*``
     - ``clk``
     - 550 ps
     - 531 ps
     - 420 ps
   * - north, ``s_axil_*``
     - ``ctl_clk``
     - 1.1 ns
     - 1,062 ps of 2.222 ns
     - 840 ps of 2.000 ns
   * - north, ``scan_*``, ``test_mode``
     - their chain's clock
     - 40% of the period
     - 637 ps on ``clk``, 1,273 ps on ``ctl_clk``
     - 570 ps on ``clk``, 1,140 ps on ``ctl_clk``

In ``shift`` both clocks run at 10 ns in both grades, and the scan ports have about 5.9 ns inside.
Inside each budget the port has one input buffer or output buffer and the wire to its register,
which stands beside the pins. In the functional mode ``scan_en`` and ``test_mode`` are timed like
any other input, so their buffer trees must reach every scan flop, clock gate and macro wrapper
within 637 ps, or 570 ps at 1.000 ns.

SRAM paths
----------

The macros have only a typical timing view, so sign-off derates them by a further 10%, and the
aged view by 1.05. Their read clock-to-output of 218 ps becomes about 252 ps (estimate). The
macros' clock pins hang on an early tap of the tree, about 60 ps ahead of the registers. Each
macro clock pin has a buffer of its own, joined to a tree net directly or, where the stub would
pass 40 ps of slew, through a repeater at that net's nearest pin. After the clock tree of run
signoff-3 the taps land 58 to 69 ps ahead of the registers' mean at SS_aged for the staging, key
and tower macros and 50 to 56 ps ahead for both state register files. A read into a register
then has the period less the 30 ps uncertainty plus the tap's 60 ps, and the read takes 252 ps of
it. A path into a macro has the period less the uncertainty, the tap and the 50 ps setup (55 ps
derated). All of these figures are estimates:

.. list-table::
   :header-rows: 1

   * - SRAM path
     - 1.111 ns
     - 1.000 ns
   * - read into a register
     - 1.141 ns
     - 1.030 ns
   * - left after the read, for the wire, the pass-through mux and the register's setup
     - 0.889 ns
     - 0.778 ns
   * - into a macro, after its setup
     - 1.081 - 0.060 - 0.055 = 0.966 ns
     - 0.970 - 0.060 - 0.055 = 0.855 ns

A register file whose tap lands 50 ps ahead has 10 ps less on its reads and 10 ps more on its
writes.

The macros' 50 ps hold (55 ps derated) and the 8 ps hold uncertainty are covered mostly by the
early tap. Its advance shrinks at FF to about 30 ps, and the registers' clock-to-output of about
35 ps covers the rest, so at most one or two hold buffers go on a macro input (estimate). The
tower macros are the exception: their write data comes from the ``ctl_clk`` holding registers,
which the tree clocks about as early as the macros, so each write-data bit takes a hold cell
(772 hold cells on the holding register's nets in run signoff-3).

Transitions, Vt and layers
--------------------------

- Maximum transition is 70 ps on data nets and 45 ps on clock nets. The nets that need care are
  the search-key broadcast to the four 128-bit comparators and the select lines of the node mux.
  The tower keeps four registered copies of the search key, one beside each comparator, and the
  step registers the mux select in one copy for every 64 bits of the mux.
- SLVT cells are at most 35% of the cells, and LVT is unrestricted. Synthesis maps mostly to
  RVT (95% of the cells and 2.3% SLVT at the first synthesis), and repair may use LVT and SLVT
  on the node loop.
- Signals use M1 to M7 and power M8 and M9. Clock trunks, every clock net from the pin to the last
  buffer level, are routed on M5 to M7 only, at double spacing. Leaf nets to flops and macros are
  routed freely. The plan asked for double width as well, but the ASAP7 width tables on M5 to M7
  allow the minimum width or at least five times it, and the kit's deck forbids even multiples. A
  five-times rule left 194 router violations on M6, so the trunks use minimum width.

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

Reference model and cases
-------------------------

The reference model (``model/``) follows margam-te interface. It encodes nodes with their CRCs,
holds a memory image, the tower and the registers that matter, and runs one lookup at a time to
its status, value and hop count. Faults and writers can act on any read. Its own tests run under
pytest.

The directed cases in ``tests/cases/lists.txt`` are generated by a script that computes every
expected result with the model. They hold skip lists of 1 to 12 levels, chains, empty and
invalid lists, the design review's lists, window boundaries and the hop bound. The model's tests
and the testbench read the same file.

Protocol models
---------------

The node-read protocol and the step pipeline were model-checked in Murphi before the step and
request units were written. ``make model`` runs them with Rumur. Their sizes, what they leave
out and the traces are in margam-te protocol models.

- The node-read model runs two contexts and a writer over a small skip list or chain, with
  failed checks, a stray pair and a core reset. It checks data (FOUND and NOT_FOUND are right at
  some time during the lookup), ownership (no response is applied to a read it does not answer,
  also across a reset), order (x only moves up the list, both beats carry one tag), one read per
  context, and that every lookup can end.
- The pipeline model follows the response intake, staging, step, start path and request port
  cycle by cycle, with fabrics of one and two buffers. It checks that no decision uses a state or
  key older than the context's last write, that every lookup is in exactly one place, that
  staging never overflows, and that the pipeline never deadlocks.

Four counterexamples are kept, each with a directed test in the testbench:

- A drain shorter than the round trip applies an old response to a new lookup on the same tag
  (run core_reset, late responses inside the drain).
- A drain that ends between the beats of a pair misaligns every later pair (run core_reset, a
  reset between two beats).
- A response ready that counts only the staging queue overflows staging, because a node between
  its beats and one being assembled both land in the last entry (run tags, result port held
  until staging fills).
- A stray pair can straddle the read of its context, so the context awaits a read when beat 1
  arrives (run checks, a stray pair in each cycle around the first read).

The models fixed these decisions for the RTL:

- RESET_DRAIN must exceed the round trip. The model ended the drain only between pairs; the RTL
  now ends it with RESET_DRAIN and drops a pair begun in it whole, which the model's message
  order gives the same outcome (see Resets).
- Room for a node is reserved before its first beat goes on, so beat 1 is always taken. The RTL
  reserves it as beat 0 leaves the response buffer, and ``mem_rsp_ready`` stays the buffer's own
  ready (see Response port).
- Whether a pair is dropped is decided by its first transfer and holds for its second.
- A staged node issues its state and key read as it leaves staging, and the data travel with
  the node.
- Steps go first on the key memory, the state memories and the request port. A start writes its
  key, then its state, and only then enters the request path.

Without the start rule the pipeline model did not deadlock, because every node that enters the
step frees a staging entry and a waiting start never blocks a step. The rule is kept as margam-te
interface states it.

Testbench
---------

The self-checking testbench (``tb/``) was written from this document and margam-te interface,
apart from the RTL. It checks every result, read and register access against its own model of
the walks. A run is chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - workload
     - all 256 contexts over a 400-cycle round trip, printing ``FIGURE hops_per_kcycle`` and
       giving the activity for power
   * - latency
     - one lookup at a time, printing ``FIGURE hop_latency_cycles`` and
       ``FIGURE start_latency_cycles``
   * - lists
     - the directed cases of ``tests/cases/lists.txt``
   * - checks
     - every kind of spoiled response on every kind of read (bad CRC, version, error, tag,
       swapped, repeated or lost beats, flipped beat numbers), a spoiled response right ahead of
       another context's, window bounds, HOP_LIMIT and RETRY_LIMIT, a writer between two reads,
       stray pairs
   * - tags
     - tag reuse and blocking, back-pressure on every port, the result port held until staging
       fills, a fabric of 128 read buffers under 256 lookups
   * - registers
     - AXI4-Lite decode and strobes, tower commands, counters against the bench's counts, a
       commit during lookups of its list
   * - core_reset
     - a core reset in mid-traffic with reads outstanding, late responses in the drain, a reset
       between two beats, commands in the first cycle after the drain, a drain whose last or
       middle transfer has a flipped beat number, a drain that opens on an owed beat 1 or ends
       on an open pair, each followed by traffic
   * - ctl_reset
     - a control reset in mid-traffic, an access in the first cycle after it, a tower commit
       while the core is in reset
   * - resets_min
     - both resets at their minimum length, alone and together, from random inputs, in each cycle
       around a counted event and a tower commit
   * - core_reset_edge
     - a command first offered at ``clk`` edge 4 of a core reset, with ``rst_n`` falling on and
       between ``ctl_clk`` edges; it must not be taken nor counted
   * - ctl_reset_edge
     - an AXI read, then a write, first seen at ``ctl_clk`` edge 3 of a control reset; neither is
       taken, and each is answered when offered again after the reset
   * - timeout_*
     - 17 time-out runs: unanswered reads, visits, whole sweeps, lost and lone beats, the fabric
       contract, back-pressure, READ_TIMEOUT 0 and its writes (timeout_zero_straight: the
       take-over of a straight node whose beat 1 is lost; timeout_divert_start: a start beside
       it), tag reuse, resets, a busy port and a pair open across the wraps

In every run the four core handshake outputs must be 0 from ``clk`` edge 4 of a core reset, and the
AXI handshake outputs from ``ctl_clk`` edge 4 of a control reset. The sign-off bench runs the first
nine runs and three time-out runs, and its extra bench the other 16. All 28 runs pass on the RTL in
Verilator (``make bench`` with each list), and the sign-off bench passed in run signoff-9, with the
figures of the table under Throughput.

Netlist checks
--------------

The sign-off command runs the testbench on the synthesized and final netlists, with the macros
filled at random. ``make signoff`` then runs the project's own checks on the final netlist: a scan
shift simulation that passes a pattern through every chain and checks that no macro enable moves,
and a short four-state simulation that checks that no control output is unknown after reset. In
run signoff-2 every netlist run of the testbench and both own checks passed.
