===============
Protocol models
===============

margam-te keeps one node read outstanding per context, takes the two beats of each response in
arrival order, and writes a context's state at the decision before its next read leaves. We
checked this in two Murphi models with Rumur before the step and request units were written.
``node_read.m`` covers the messages between the engine, the fabric and a writer that changes the
list. ``step_pipeline.m`` follows the response intake, staging, step, start path and request
port cycle by cycle. Both are cut down to the smallest size at which requests meet.

Release 1.2 adds the read time-out in two models of its own, so that the release 1.1 models and
their results stay as they were. ``node_read_timeout.m`` adds interval boundaries, lost and late
transfers and the TIMEOUT result to the node-read protocol. ``step_pipeline_timeout.m`` follows
the release 1.1 RTL of the response buffer, pairing, staging, step tokens and request and
result units cycle by cycle, with the awaited state of each context, the boundary, the open
pair's age and the time-out hand-over added.

Running
=======

``make -C model/murphi`` generates each verifier into ``build/protocol_models/``, compiles it
with ``-O2 -mcx16`` and runs it with 4 threads and a 300 s limit. It exits non-zero when a check
fails, runs out of time or does not report "No error found", and also when a kept counterexample
no longer fails with its own message. ``make -C model/murphi no-start-rule`` runs the step
pipeline without the start rule.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``node_read``
     - 2 contexts, 4 nodes on 2 levels
     - 4,595,250
     - 64 to 74 s
     - pass
   * - ``step_pipeline``
     - 6 contexts, 2 fabric buffers
     - 951
     - 0.6 s
     - pass
   * - ``step_pipeline_one_buffer``
     - 5 contexts, 1 fabric buffer
     - 351
     - 0.1 s
     - pass
   * - ``node_read_short_drain``
     - as ``node_read``, drain may end early
     - about 21,000 before the error
     - 0.1 s
     - fails: stale response applied
   * - ``step_pipeline_queue_only_ready``
     - as ``step_pipeline``, ready counts the queue only
     - about 1,000 before the error
     - 1 s
     - fails: staging overflow
   * - ``step_pipeline_no_start_rule``
     - as ``step_pipeline``, no start rule
     - 961
     - 0.6 s
     - pass
   * - ``node_read_timeout``
     - 2 contexts, 3 nodes on 2 levels, 2 lost transfers, 1 failed check, READ_TIMEOUT
       written to 0 and back
     - 1,683,065
     - 30 s
     - pass
   * - ``node_read_timeout_late``
     - 2 contexts, 1 late response, 1 lost transfer
     - 2,510,432
     - 51 s
     - pass
   * - ``step_pipeline_timeout``
     - 3 contexts, 2 step tokens, 1 staging entry, 2 fabric buffers, 2 lost transfers
     - 94,888
     - 12 s
     - pass
   * - ``step_pipeline_timeout_tokens``
     - as ``step_pipeline_timeout`` with 4 contexts and 3 step tokens, no liveness proof
     - 1,060,774
     - 28 s
     - pass

The node-read states are explored in about 17 s, and the rest of its time goes into the
liveness proof. The same holds for the time-out models, whose states are explored in 1 to 7 s.
At four contexts the liveness proof would take three minutes, so ``step_pipeline_timeout_tokens``
keeps the deadlock check and leaves liveness to the three-context run. A whole ``make model``
takes about 5 minutes. The counts of the failing runs depend on how the 4 threads meet the
error.

The kept counterexamples of the time-out models are listed under Read time-out findings. Each
fails within 50 s, most within a few seconds.

Node-read model
===============

Two contexts run lookups for keys 20, 30 and 40 on a skip list or on a chain over the same
nodes: A(10) and D(50) on both levels, C(30) on level 0, and B(20) that a writer inserts on
level 0 and then on level 1, while it may also unlink C. Every node write is atomic, B is
written before it is linked, and an unlinked node keeps its pointers and is never reused. The
tower holds key 10 and pointer A on both levels, so a skip-list lookup starts with a predecessor
read of A on level 1 and a chain with a first read of A.

The engine follows the traversal rules of the interface specification: predecessor, step and
first reads, dropping past zero pointers, advance, descent, and a step read that fails repeating
through a predecessor read. The fabric takes each read, returns the node as it stands when
beat 0 leaves, with the two beats back to back, and orders different reads freely. It may fail a
check twice in a run (CRC, version, beat number or ``mem_rsp_err``), which also stands for a read
torn by the writer. It may send one response for a context that awaits none, which starts while
the context awaits no read, so the context can issue a read between its two beats. One core reset
may come at any time, after which the drain takes and drops every transfer. The drain ends only
once the fabric has returned every read taken before the reset, which is what a RESET_DRAIN
longer than the round trip gives.

The checks are:

- data: a lookup that ends FOUND had the key in the list, and one that ends NOT_FOUND had it out
  of the list, at some time during the lookup;
- ownership: a response is applied only to a context that awaits a read, and only if it is that
  read's response, so no response from before a reset is ever applied;
- order: x stays below the search key and an advance always moves up the list, and the second
  transfer of a pair carries the first one's tag;
- one read outstanding per context, as an invariant;
- a beat 0 while beat 0 is held, or a beat 1 with no beat 0, is an error;
- liveness: from every state, all lookups can end with the fabric empty, which also rules out
  deadlock.

A cover shows the case of the list 10, 50 on level 1 and 10, 30, 50 on level 0 with key 30,
where B is inserted on both levels before x is read again. The lookup advances to B and ends
FOUND, and the data check forbids NOT_FOUND there.

Left out: hop count and HOP_LIMIT, windows, the tower contents and a tower commit, lists of more
than 2 levels, more than 2 retries, the result port, and a third context. The fabric reads memory
when beat 0 leaves, so a read that sees an old node is covered only in the form of a failed
check.

Step pipeline model
===================

One rule firing is one cycle. A node goes through these registers: the beat 0 register, assembly
after beat 1, the staging queue (2 entries, single port) or straight through, a staging read in
flight, and the step, where the compare and decision take one cycle. The state and key read
(one port for both, standing for the 1R1W state memories and the single-port key memory) is
issued either from the beat 0 register or with the staging read. A decision either ends the
lookup into a 1-entry result queue or writes the state and enters the next read into the request
path. The request path is one register that stands for the window check, the request register and
the skid, and is shared by steps and starts. A start writes the key, then the state, then enters
the request path. The fabric holds 1 or 2 reads and frees a buffer when beat 1 of its response is
taken. The host takes results at will.

The model carries no node contents. Each node carries its tag and a flag saying that its state
and key were read, and any state or key write for that context clears the flag of every node of
that context in flight.

The checks are:

- no decision without a state and key read, and none on a read older than the context's last
  state or key write;
- every lookup in flight is in exactly one place (start path, request path, fabric, beat 0
  register, assembly, staging, staging read, step), so no response is lost or taken twice;
- no staging overflow, and no beat that does not fit the pair in progress;
- no deadlock (a state whose every cycle leaves it unchanged) and the liveness that every lookup
  can end; covers show staging full and a read waiting for a fabric buffer.

Left out: node data, CRC and key compare (each decision picks at random between ending and
another read), the tower, windows and HOP_LIMIT, the result queue beyond one entry, the even and
odd split of the state memory, strays and resets (both in the node-read model), and the compare
and select stages, which hold no state of their own.

Findings
========

Each finding has a directed test for the top-level testbench.

- **A drain shorter than the round trip applies an old response.** With the drain allowed to end
  while reads are still in the fabric, a context restarts on the same tag, the old response
  arrives first and is applied to the new lookup. Test ``reset_drain_late_responses``: core reset
  with reads outstanding on several tags, the fabric returns the old responses late but inside
  RESET_DRAIN, and the same tags are restarted in the first cycle after the drain. Every result
  must be right and DROPPED must equal twice the number of old responses.
- **A drain that ends between two beats misaligns every later pair.** In an earlier form of the
  switch the drain ended after beat 0 of an old pair, and its beat 1 became the first transfer of
  the next pair. Test ``reset_between_beats``: core reset after beat 0 of a response, beat 1 held
  back by the fabric until late in the drain, then normal traffic.
- **Counting only the staging queue overflows staging.** With ``mem_rsp_ready`` computed from the
  queue alone, a node in the beat 0 register and another in assembly both land in a queue with
  one free entry. Test ``staging_full_intake_busy``: ``host_res_ready`` held low until staging
  fills, with responses arriving back to back so that nodes are in the beat register and in
  assembly when the queue reaches its size; no response may be lost and the scoreboard must pass.
- **A stray pair can straddle a read.** A pair for a context that awaits none may arrive just
  before that context's read is taken, so the context awaits a read when beat 1 comes. Test
  ``stray_pair_across_issue``: a response for an idle tag whose beat 0 arrives one cycle before
  a command for that tag issues its first read; the pair is dropped, DROPPED rises by 2 and the
  lookup ends right.
- **A writer between descent and re-read.** Test ``insert_before_reread``: level 1 is 10, 50 and
  level 0 is 10, 30, 50, key 30, and the bench inserts 20 on both levels after the step read of 50
  and before the predecessor read of 10 returns. The result is FOUND with 30's value pointer.

No deadlock was found without the start rule (``no-start-rule``). A start enters the request
path only when no step wants it, and every node that enters the step frees a staging entry, so
a buffer held by an undelivered response is always freed by the next delivery, which also moves
the request path on. The rule stays as the interface specification states it, because it keeps
starts from taking fabric buffers while queued lookups wait, but deadlock freedom does not rest
on it.

Node-read time-out model
========================

Two contexts run lookups for keys 20, 30 and 40 on a skip list or a chain over A(10) and D(50) on
both levels and C(30) on level 0. The list does not change, because the writer's cases are in
the release 1.1 model. The engine follows the same traversal rules, and each context is in one
of these phases: idle, a read waiting in the request path, AWAIT_NEW, AWAIT_OLD, a node under way
(the first transfer of its response taken), TIMED_OUT, ending, and a result waiting for the
host. The host takes a result at any time and may reuse the tag at once.

An interval boundary is a free event. With a non-zero limit in force it is a timing boundary:
AWAIT_NEW becomes AWAIT_OLD, AWAIT_OLD becomes TIMED_OUT, and an open pair that has already seen
one timing boundary is closed alone. Every boundary ends a TIMED_OUT context, and then loads the
limit from READ_TIMEOUT. Software may write 0 once and write a non-zero value back. An ending
context is handed to the result path in any order.

The fabric returns beat 1 right after beat 0 and may lose either one, in which case the beat 1 of
a lost beat 0 comes alone. The engine pairs transfers as margam-te interface, Reads and
responses, states for trusted transfers, so a lone beat 1 is closed alone and a beat 0 closes an
open pair alone. The fabric keeps to this contract:

- beat 0 comes before the second timing boundary after its read;
- beat 1 comes before the second timing boundary after its beat 0, or after its read when beat 0
  was lost.

``node_read_timeout_late`` lets one read break the contract, with either beat late.

The checks are:

- data: a node that passes its checks is the one its awaited read asked for, and FOUND or
  NOT_FOUND is right for the key;
- a response is kept only for a context that awaits a read, and a node only reaches a context
  whose node is under way;
- within the contract, no tag has a second read while a response of its earlier read is still in
  the fabric, and no read times out while its response is on the way;
- liveness: every lookup ends with its result and the fabric empties, and every time-out ends.

Exactly one result per lookup follows from the phases: a result is given only from a node under
way or from an ending context, and either moves the context to its result. Covers show a
predecessor, a step and a first read each timing out. With late responses the data check is
waived for a lookup whose step read took a late node, and every other check still holds.

Left out: the writer, core resets and the drain (a core reset clears the time-out state with the
awaited flags, and the release 1.1 model covers old responses after a reset), untrusted
transfers, hop counts, windows and HOP_LIMIT, and the result queue order. With two lost
transfers at most one read goes unanswered in a run, so several contexts ending at one boundary
are not covered here. The fabric reads memory when beat 0 leaves, so a late node carries the
node as it stands then.

Step pipeline time-out model
============================

One rule firing is one cycle. The registers follow the release 1.1 RTL:

- the two-entry response buffer with its registered ready, the shadow flag of each entry and the
  pairing registers (second beat, lone beat 1, pair tag, drop decision);
- the pending clear one cycle after an awaited beat 0 leaves the buffer, and the awaited,
  phase and ending flags of each context;
- staging with reservation on beat 0, the straight route, cancel on a dropped pair, one queue
  entry, the staging read and the staged node register;
- the step tokens, the compare, decision and window-stage registers, a one-entry request skid
  and the start path into the window stage;
- result credits, a one-entry result queue, the registered taken flag that frees a tag, and the
  two-stage find-first.

The boundary is a free input in every counted cycle (``mem_rsp_ready`` at 1), so every
READ_TIMEOUT from 1 up is covered. The next state of each context follows the priority of the
design: a read taken, then the 1.1 clear, then the timing boundary, then the end of a time-out,
with "answered" made of the transfer taken at the port, the tags in the response buffer and the
pending clear. The open pair ages on timing boundaries from the cycle after its first transfer
leaves the buffer, and is closed alone at the second if no transfer stands at the buffer head.
The find-first offers the lowest ending context. Staging takes it in a cycle with no other
issue, no straight node waiting for its beat 1 and a free token, and it then runs as a staged
node marked time-out that ends with a result. A node's decision picks at random between ending
and another read.

The fabric loses up to two transfers and keeps the contract above, stated in cycles: the first
transfer of a response is taken at the port by the cycle of the second timing boundary after its
read, and beat 1 before the second timing boundary after its pair began.

The checks are:

- no lookup gets a second result, and every result belongs to a lookup in flight;
- a first transfer taken at the port while its read is awaited is never dropped, so a beat 0 in
  the port, the response buffer or the beat register is never timed out;
- at most one node reaches the compare in a cycle, and it always finds room;
- no deadlock (a state that every cycle leaves unchanged), with a lost beat 1 as the last
  transfer on either route, and the liveness that every lookup can end.

Covers show a time-out handed over, a pair closed by its age, and a beat 0 waiting in the buffer
while its read is AWAIT_OLD.

A third step token is short only with four lookups in the step, so the main run uses two tokens
with three contexts, and ``step_pipeline_timeout_tokens`` runs the design's three tokens with
four contexts.

Left out: node data, CRC and key compare, the key and state memories and the start's writes to
them (in the release 1.1 model), the tower, windows and HOP_LIMIT, READ_TIMEOUT 0 and its writes
(in the node-read model), late transfers, core resets and the drain, untrusted transfers, a
second skid entry, more than one result queue entry and staging entry, and the hand-over in the
cycle in which a waiting straight node's pair ends, which the RTL takes and the model does not.
With two lost transfers only one read times out in a run, so the order and the bound of many
time-outs at one boundary are left to the testbench.

Read time-out findings
======================

Each kept counterexample is a switch in the model and names the directed test that covers it.

.. list-table::
   :header-rows: 1

   * - counterexample
     - message
     - test
   * - ``step_pipeline_timeout_no_port_term``
     - response taken in time was dropped
     - ``beat0_port_at_boundary``
   * - ``step_pipeline_timeout_no_buffer_term``
     - response taken in time was dropped
     - ``beat0_buffer_at_boundary``
   * - ``step_pipeline_timeout_boundary_first``
     - second result for one lookup
     - ``beat0_clear_at_boundary``
   * - ``step_pipeline_timeout_clear_keeps_phase``
     - second result for one lookup
     - ``answer_in_second_interval``
   * - ``step_pipeline_timeout_no_withdraw``
     - second result for one lookup
     - ``timeout_single_handover``
   * - ``step_pipeline_timeout_straight_pending``
     - two nodes at the compare
     - ``timeout_handover_straight_pending``
   * - ``step_pipeline_timeout_no_pair_age``
     - deadlock
     - ``lost_beat1_last_staged``
   * - ``node_read_timeout_zero_stops``
     - every time-out ends
     - ``timeout_zero_written``
   * - ``node_read_timeout_late_step``
     - kept node is not the one its read asked for
     - ``late_response_tag_reuse``

- **The port term.** Context 0's read sees one boundary, and its beat 0 is taken at the port in
  the cycle of the next one. Without the port in "answered" the context times out in that cycle,
  the beat 0 leaves the buffer one cycle later, is dropped because its read is no longer
  awaited, and the lookup ends TIMEOUT. Test ``beat0_port_at_boundary``: READ_TIMEOUT 1 and 2,
  beat 0 offered in each counted cycle around the second boundary after the read.
- **The buffer term.** Context 0's beat 1 is lost, so its pair is still open when context 2's
  beat 0 is taken at the port in the cycle of its read's first boundary. In the next cycle the
  beat 0 stands at the buffer head while the open pair is closed alone, and a second boundary in
  that cycle (READ_TIMEOUT 1) times context 2 out without the buffer in "answered". Its beat 0
  leaves one cycle later and is dropped. With a longer interval the same happens while beat 0
  waits for staging room. Test ``beat0_buffer_at_boundary``: staging full (``host_res_ready`` low) and a
  lost beat 1 ahead, each with a beat 0 taken one interval after its read.
- **The boundary and the 1.1 clear.** Context 0's beat 0 leaves the buffer in the cycle of the
  boundary that makes its read AWAIT_OLD, and its clear is pending in the next cycle, which is
  again a boundary (READ_TIMEOUT 1, or a read already AWAIT_OLD with any interval). If the boundary goes
  ahead of the clear and does not read the pending clear, the context becomes TIMED_OUT and the
  clear is lost. Its node ends the lookup (here as a failed node with its beat 1 lost), and the
  next boundary ends the time-out, so the host gets a second, TIMEOUT result. With the clear
  ahead of the boundary, as designed, the pending clear in "answered" is redundant: a run
  without it passes with the same 94,888 states. We keep it. Test ``beat0_clear_at_boundary``:
  the beat 0 of a read in its second interval leaves the buffer one cycle before a boundary.
- **The clear must reset the phase.** Release 1.1 clears only ``awaiting_q``. With that clear
  kept as it is, a read answered in its second interval (awaited and phase 1) is left as
  TIMED_OUT (awaited 0 and phase 1), and the next boundary ends it with a TIMEOUT result beside
  the node's own result. The clear must set both bits to 0. Test ``answer_in_second_interval``:
  a read answered after one boundary, with the result checked for one result only and DROPPED
  and TIMEOUTS unchanged.
- **The hand-over clears both find-first stages.** If the stages keep running after a hand-over,
  the offer still presents the context in the next cycle, because its stages were loaded from
  the ending flags before the hand-over, and staging takes it a second time. One time-out then
  gives two TIMEOUT results. The offer must be withdrawn for the two cycles until the first stage
  has read the cleared flag. The model clears both stage registers at the hand-over, and the RTL
  clears the offer and holds it down for one more cycle, with the same timing. Test
  ``timeout_single_handover``: one read never answered and no other traffic, exactly one TIMEOUT
  result and TIMEOUTS at 1.
- **The hand-over waits for a straight node's beat 1.** A straight node that began its pair in
  the cycle before the hand-over reaches the compare in the same cycle as the pseudo-node. The
  release 1.2 RTL also takes a hand-over in the cycle in which that node's pair ends, when the
  straight compare comes one cycle ahead of the pseudo-node's. The model does not take that
  cycle. Test ``timeout_handover_straight_pending``: a time-out ends while a straight node's
  beat 1 is held back by the fabric for one and for two cycles.
- **A lost beat 1 needs the pair age (R2).** Context 2's beat 0 reserves the staging entry because
  the step holds both tokens, and its beat 1 is lost. Without the age the pair never closes,
  staging never empties, every start waits and the pipeline stops. Test
  ``lost_beat1_last_staged``: a lost beat 1 as the last transfer on the staged route, and the
  same on the straight route (``lost_beat1_last_straight``), each ending in a re-read.
- **READ_TIMEOUT 0 must not stop the counter (R4).** Context 0's beat 1 is lost, context 1's
  beat 0 is lost and context 1's lone beat 1 ends context 0's pair, so context 1's read is never
  answered. Software writes 0 after its first boundary, and the next boundary times it out and
  loads 0. A counter that stops at 0 marks no further boundary, so the written-back value never
  takes effect and the time-out never ends. Test ``timeout_zero_written``: 0 written just before
  a time-out, then 4,096 written back, with the TIMEOUT result leaving at the next counted cycle.
- **A late response reaches a step read even when its address matches.** Context 1's
  predecessor read of A is answered late, after the read timed out, the TIMEOUT result was
  taken and the tag was reused for a lookup that also starts with a predecessor read of A. The
  late node passes the own-address check, the lookup issues a step read of D, and the new
  predecessor read's own response is taken as the node of that step read. So the own-address
  check does not confine a late response to first and predecessor reads: any late response
  shifts the tag's later responses by one until a read checks an address that differs. Beyond
  the contract every lookup still ends with exactly one result (``node_read_timeout_late``
  passes). Test ``late_response_tag_reuse``: a late response after tag reuse, with the new
  lookup's first read to the same node, where the testbench expects a wrong result as the listed
  limitation and checks only that one result leaves.
- **The contract needs beat 1.** A contract on beat 0 alone is not enough. In a run with beat 1
  unbound, context 0's beat 0 is lost and its beat 1 is held back past the time-out, the tag's
  next lookup takes it as the answer to its first read (closed alone as a failed node), the
  re-read takes the first read's own response, and the step read after it takes the re-read's
  response: a wrong node with one lost transfer and no late beat 0. A beat 1 later than the
  second boundary after its beat 0 does the same inside one lookup, because the pair is closed
  alone first. The models therefore state the contract for both beats, as above. Test
  ``lost_beat0_lone_beat1``: beat 0 lost and beat 1 delivered just before the time-out, which
  gives one re-read and a right result.

Rules for the RTL
=================

Response intake and reads:

- the outstanding flag of a context is set when its read is taken on the request port and cleared
  by beat 1 of its response or by a core reset;
- whether a pair is dropped is decided on its first transfer, from the outstanding flag in that
  cycle, and holds for its second transfer even if the context issues a read in between;
- a core reset clears the beat 0 register and every outstanding flag, and the drain takes and
  drops every transfer;
- the drain ends only at a pair boundary: when RESET_DRAIN runs out between the two beats of a
  pair, the drain lasts until that pair's beat 1 has been taken;
- beat 1 of a pair is always accepted, because room was reserved when beat 0 was taken;
- ``mem_rsp_ready`` is registered and is 1 only when the beat 0 register, assembly and the queue
  together hold fewer nodes than staging has entries. The RTL meets the same rule another way:
  ``mem_rsp_ready`` is the response buffer's own ready, and room for a node is reserved when its
  beat 0 leaves the buffer, so a transfer waits in the buffer rather than overflowing staging.

Staging and the step:

- the state and key read is issued from the beat 0 register when the read port is free; a staging
  read has priority over it;
- a node passes straight through only when its beat 0 read was issued, the queue is empty, no
  staging read is in flight and the step is free; otherwise it is written to staging and its beat
  0 read data is dropped;
- a node leaves staging only in a cycle that writes no node into staging, with the step free and
  no staging read in flight, and its state and key read is issued in that same cycle;
- the state and key data travel with their node, never in a register shared between nodes;
- the decision writes the state in the same cycle as its read enters the request path; when the
  request path is full, the decision waits and writes nothing.

Shared memories and the request path:

- the decision's state write goes first, and a start's state write waits for a free cycle;
- a step's key read goes first, and a start's key write waits for a cycle without one;
- a start writes its key, then its state, and only then enters the request path;
- at the request path's entry a step goes first, and a start enters only when no step wants it
  and the staging queue is empty.

Read time-out:

- the fabric contract is stated for both beats: beat 0 within READ_TIMEOUT counted cycles of its
  read, beat 1 within READ_TIMEOUT counted cycles of its beat 0, or of the read when beat 0 is
  lost;
- a read is answered when its first transfer is taken at the port, so "answered" at a boundary
  reads the transfer taken in that cycle, the tags in the response buffer and the pending clear;
- the 1.1 clear sets both the awaited flag and the phase bit to 0 and goes ahead of the boundary;
- the pair age counts timing boundaries from the cycle after the first transfer leaves the
  buffer, and a boundary in that cycle does not count;
- with READ_TIMEOUT 0 in force the counter marks a boundary in every counted cycle;
- after a hand-over the offer is withdrawn for two cycles, until the first stage has read the
  cleared ending flag;
- staging takes a hand-over only in a cycle without a straight start or a staging read and with
  a free token, which the pseudo-node takes, and with no straight node waiting for its beat 1
  unless that node's pair ends in the same cycle (the RTL's rule, checked in the model without
  that exception).
