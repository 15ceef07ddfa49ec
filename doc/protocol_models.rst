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
their results stay as they were. Both follow the sweep of margam-te specification, Read time-out
(release 1.2). ``node_read_timeout.m`` adds the sweep's visits, lost and late transfers, writes
of READ_TIMEOUT and the TIMEOUT result to the node-read protocol. ``step_pipeline_timeout.m``
follows the release 1.2 RTL of the response intake, staging, step tokens and request and result
units cycle by cycle, with the two flags of each context, the visit, the offer and the open
pair's age.

Running
=======

``make -C model/murphi`` generates each verifier into ``build/protocol_models/``, compiles it
with ``-O2 -mcx16`` and runs it with 4 threads and a 300 s limit. It exits non-zero when a check
fails, runs out of time or does not report "No error found", and also when a kept counterexample
no longer fails with its own message. ``make -C model/murphi no-start-rule`` runs the step
pipeline without the start rule.

The states and times of the passing runs below are from one run of ``make -k -C model/murphi
THREADS=4`` at commit b479764, in which every check passed and every kept counterexample failed
with its own message. ``step_pipeline_no_start_rule`` is from ``make -C model/murphi
no-start-rule`` at the same commit.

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
     - 68.1 s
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
     - 2 contexts, 3 nodes on 2 levels, 2 lost transfers, 1 failed check
     - 1,352,084
     - 20.0 s
     - pass
   * - ``node_read_timeout_zero``
     - as ``node_read_timeout`` with READ_TIMEOUT written to 0 and back, no failed check
     - 1,971,838
     - 68.5 s
     - pass
   * - ``node_read_timeout_late``
     - 2 contexts, keys 30 and 40, 1 late response, 1 lost transfer
     - 4,870,249
     - 112.6 s
     - pass
   * - ``step_pipeline_timeout``
     - 3 contexts, 2 step tokens, 1 staging entry, 2 reads in the fabric, 2 lost transfers, 1
       corrupted beat 1
     - 993,091
     - 110.5 s
     - pass
   * - ``step_pipeline_timeout_zero``
     - as ``step_pipeline_timeout`` with READ_TIMEOUT 0 or not at each wrap, no corrupted transfer
     - 662,532
     - 69.1 s
     - pass
   * - ``step_pipeline_timeout_tokens``
     - 4 contexts, 3 step tokens, no corrupted transfer, no liveness proof
     - 5,672,115
     - 117.9 s
     - pass
   * - ``step_pipeline_timeout_full_load``
     - 3 contexts and the other contexts' traffic, 3 step tokens, 3 reads in the fabric, 1 lost
       read, response port busy, no liveness proof
     - 10,661,538
     - 152.9 s
     - pass
   * - ``step_pipeline_timeout_zero_stays``
     - as ``step_pipeline_timeout_zero`` with READ_TIMEOUT 0 kept once a wrap has loaded it, no
       proof that every lookup can end
     - 658,913
     - 13.2 s
     - pass
   * - ``step_pipeline_timeout_zero_stays_two``
     - as ``step_pipeline_timeout_zero_stays`` with commands for 2 of the 3 contexts
     - 21,979
     - 0.4 s
     - pass

The sweep of each time-out model runs over the model's own contexts, 2 in the node-read model and
3 (4 in ``step_pipeline_timeout_tokens``) in the step pipeline model, so a sweep has 2 to 4 steps
in place of 256. A step ends at a free event that the model may fire in any counted cycle, so a
step lasts any number of counted cycles from 1 up, and the models cover every READ_TIMEOUT and
every step length. The fabric contract is stated in visits to match (see the two models below).

Most of the time of the runs with a liveness proof goes into that proof. The full-load run and
``step_pipeline_timeout_tokens`` keep the deadlock check and leave liveness to the other runs,
because their exploration alone takes two to three minutes. The whole run above took 17 min 47 s,
most of it in the release 1.2 runs. The counts of the failing runs depend on how the 4 threads
meet the error, so they vary from run to run.

The kept counterexamples of the time-out models are listed under Read time-out findings.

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
(the first transfer of its response taken), TIMED_OUT, OFFERED (in the offer, waiting for
staging), and a result waiting for the host. The host takes a result at any time and may reuse
the tag at once.

The sweep visits the two contexts in turn, and every second visit is the wrap. A visit is a free
event. While a non-zero READ_TIMEOUT is in force for the sweep (``moving``), a visit moves
AWAIT_NEW to AWAIT_OLD and AWAIT_OLD to TIMED_OUT. A visit to a TIMED_OUT context loads the offer
when no context is OFFERED, whatever value is in force, and otherwise leaves the context for its
next visit. Staging takes the offer at any time, and the lookup then ends with its TIMEOUT
result. A wrap with ``moving`` ages the open pair and closes it alone at the second such wrap,
and every wrap loads ``moving`` from READ_TIMEOUT. In ``node_read_timeout_zero`` software writes
0 once and a non-zero value back. With two contexts visited in turn the context type stays a
scalarset, so the model merges states that differ only by the contexts' names.

The fabric returns beat 1 right after beat 0 and may lose either one, in which case the beat 1
of a lost beat 0 comes alone. The engine pairs transfers as margam-te interface, Reads and
responses, states for trusted transfers. The fabric keeps to this contract:

- the first transfer of a response comes before the second moving visit to its context after its
  read;
- a beat 1 whose beat 0 was taken comes before the second moving wrap after that beat 0.

This follows from the contract of margam-te interface, Read time-outs, because a read's second
visit comes more than P counted cycles after the read, and the second wrap after a pair began
more than P after it began, with P at least READ_TIMEOUT. With 0 in force the contract binds
nothing, so a beat 1 may come any number of sweeps after its beat 0 (S3).
``node_read_timeout_late`` lets one read break the contract, with either beat late, and runs
keys 30 and 40 only to stay within its time.

The checks are:

- data: a node that passes its checks is the one its awaited read asked for, and FOUND or
  NOT_FOUND is right for the key;
- a response is kept only for a context that awaits a read, and a node only reaches a context
  whose node is under way;
- within the contract, no tag has a second read while a response of its earlier read is still in
  the fabric, and no read times out while its response is on the way;
- no pair is closed by its age while its beat 1 is still due within the contract, so with 0 in
  force no pair is closed by its age at all (S3);
- liveness: every lookup ends with its result and the fabric empties, and every time-out ends,
  also across a 0 written and written back (R4).

Exactly one result per lookup follows from the phases: a result is given only from a node under
way or from the offer, and either moves the context to its result. Covers show a predecessor, a
step and a first read each timing out. With late responses the data check is waived for a lookup
whose step read took a late node, and every other check still holds.

Left out: the writer, core resets and the drain (a core reset clears the time-out state with the
awaited flags, and the release 1.1 model covers old responses after a reset), untrusted
transfers, hop counts, windows and HOP_LIMIT, and the result queue order. A lone beat 1 is taken
here in the same step as it arrives, so it answers its read, and at most one read goes
unanswered in a run with two lost transfers. A visit that finds the offer full is therefore left
to the step pipeline model. The fabric reads memory when beat 0 leaves, so a late node carries
the node as it stands then.

Step pipeline time-out model
============================

One rule firing is one cycle. The registers follow the release 1.2 RTL:

- the two-entry response buffer with its registered ready, each entry's tag, beat number bit,
  trust and shadow flag, and the pairing registers (second beat, lone beat 1, pair tag, drop
  decision);
- the pending clear one cycle after a kept first transfer leaves the buffer, and the awaited and
  phase flags of each context;
- the sweep pointer and ``moving``, the copy of the visited context's flags, the visit's write,
  the offer (valid, tag, urgent) and the open pair's age;
- staging with reservation on beat 0, the straight route, cancel on a dropped pair, one queue
  entry, the staging read and the staged node register;
- the step tokens, the state and key registers, the compare, decision and window-stage registers,
  the two-entry request skid and the start path into the window stage;
- result credits, a one-entry result queue and the registered taken flag that frees a tag.

A visit can fall in any counted cycle (``mem_rsp_ready`` at 1), and the wrap is the visit to the
last context. As in the RTL, the visit decides from a copy of the visited context's flags that
was read a cycle ahead, with a read taken in that cycle folded in, and its step along the states
lands on the flags in the next cycle, behind the read issue and the 1.1 clear. A time-out marks
the buffer entries of its tag as shadowed, since the flag clears a cycle later. "Answered" is
made of the transfer taken at the port, either buffer entry and the pending clear, each counted
only with the beat number bit 0. In ``step_pipeline_timeout_zero`` any wrap may load READ_TIMEOUT
0 or a non-zero value. In the two ``zero_stays`` runs 0 stays in force once a wrap has loaded it.
A lost response then holds its lookup for ever, as it should with time-outs off, so these runs
drop the liveness that every lookup can end and keep the one that every time-out is handed over.

The offer becomes urgent after any wait from 0 cycles up, which covers the design's 16. While a
straight node waits for its second transfer (a straight pair open and not ending), staging takes
the offer at once. The time-out takes over that node's step token and its state and key read, and
the node takes a staging entry. The entry is always free, because the queue is empty while a
straight pair is open. It is written when the node's pair ends, or cancelled when the pair is
dropped, and the node reads its state and key again as it leaves the queue.

With no straight node waiting, staging takes the offer with a free token, and until the offer is
urgent only in a cycle in which no node starts at the buffer and none leaves the queue. Once it
is urgent no beat 0 goes straight and the queue read waits. The time-out then runs as a staged
node marked time-out that ends with a result. A node's decision picks at random between ending
and another read.

The fabric loses up to two transfers. In the main run it also sends one beat 1 with another
context's tag, either with its beat number bit as it is or cleared, so that it fails its CRC and
is marked beat 0. It keeps the contract above, stated in cycles: the first transfer of a
response is taken at the port by the cycle of the second moving visit to its tag after its read,
and a beat 1 before the second moving wrap after its pair began.

``step_pipeline_timeout_full_load`` runs the case of S1 (margam-te design review, Read time-out
(release 1.2)). The response port takes a transfer in every cycle in which it is ready. The
other 253 contexts send the transfers that the model's own contexts do not, and their pairs are
kept, take tokens and staging entries, and issue reads through the request skid. The host takes
every result at once, the fabric holds a read of every context, and one read is lost whole.
``mem_req_ready`` is a free input in every cycle, which covers a fabric that takes a read only
after it has returned a response, as well as every other.

The checks are:

- no lookup gets a second result, and every result belongs to a lookup in flight;
- a beat 0 taken at the port while its read is awaited is never dropped, so no visit times out a
  read whose beat 0 is at the port, in the buffer or in the pending clear (R3, R5);
- a visit keeps an AWAIT_OLD read only for a first transfer of its own response, or for a
  transfer without trust that is marked beat 0 and carries its tag, so a corrupted beat 1 with
  the visited tag never holds a time-out back (R8);
- at most one node reaches the compare in a cycle, it always finds room, and it uses the state
  and key read for that node;
- the queue is empty whenever a time-out takes over a waiting straight node;
- at full load, an urgent offer is taken before its fourth cycle with ``mem_req_ready`` 1, the
  bound of margam-te specification, Read time-out (release 1.2);
- no deadlock (a state that every cycle leaves unchanged);
- liveness: every lookup can end, which covers a lost beat 1 as the last transfer on either route
  while another context's time-out ends (S2) and a READ_TIMEOUT of 0 loaded at a wrap, and every
  time-out is handed over.

Rumur proves a liveness property as "from every state some path reaches it". A state that waits
for a free event, such as another lookup's transfer or a later wrap that loads a non-zero
READ_TIMEOUT, therefore passes as long as that event can still come.
``step_pipeline_timeout_zero_stays_two`` closes both of those paths, with 0 kept and two lookups.

At full load an urgent offer waits through no more than two cycles with ``mem_req_ready`` 1, one
fewer than the stated bound allows. Covers show a time-out handed over, a time-out that meets a
straight node waiting for its beat 1, a pair closed by its age, a visit that finds the offer full, a
beat 0 waiting in the buffer while its read is AWAIT_OLD, and an urgent offer waiting through a
cycle with ``mem_req_ready`` 1. The full-load run has one lost read and no pair left open, so the
covers of a waiting straight node, a pair closed by its age and a full offer are not asked of it.

The main run uses two step tokens with three contexts, since a third token is short only with
four lookups in the step. ``step_pipeline_timeout_tokens`` runs the design's three tokens with
four contexts, and the full-load run three tokens with three contexts and the other contexts'
traffic.

The registered copy needs at least three contexts in the sweep. With two, the visit's write in
the cycle after a visit lands on the context that the next visit reads, which the RTL with 256
contexts never does. The runs with two lookups (``step_pipeline_timeout_zero_stays_two``,
``step_pipeline_timeout_zero_straight`` and ``step_pipeline_timeout_sweep_stops``) therefore keep
three contexts in the sweep and send commands for two of them, so that no third lookup's transfer
can close a straight pair whose beat 1 is lost.

Left out: node data, CRC and key compare, the key and state memories and the start's writes to
them (in the release 1.1 model), the tower, windows and HOP_LIMIT, the count of a step and the
16-cycle wait (both free here), late transfers, core resets and the drain, more than one result
queue entry and staging entry, and the order of many time-outs in one sweep, which the testbench
checks with all 256 contexts.

The model also leaves out the RTL's rule that the staging entry of a taken-over straight node
holds starts back only once the node's second transfer is in (``diverted_q``). In the model a
start waits for an empty queue and the entry counts from the take, so with READ_TIMEOUT 0 and a
lost beat 1 every start stops, and with it the transfer that would close the pair. No run checks
that starts go on beside such an entry. The ``zero_stays`` runs, which reach the case, do not
prove that every lookup can end, and in ``step_pipeline_timeout_zero`` a later wrap can still
load a non-zero value that ages the pair.

Read time-out findings
======================

Each kept counterexample is a switch in the model and names the directed test that covers it.
The states and times of the step pipeline time-out counterexamples are from the logs of their
targets of ``make -C model/murphi THREADS=4`` at commit b479764.

.. list-table::
   :header-rows: 1

   * - counterexample
     - message
     - states, time
     - test
   * - ``step_pipeline_timeout_no_port_term``
     - response taken in time was dropped
     - 5,349, under 1 s
     - ``timeout_visit``
   * - ``step_pipeline_timeout_no_buffer_term``
     - response taken in time was dropped
     - 16,921, under 1 s
     - ``timeout_visit``, ``timeout_contract``
   * - ``step_pipeline_timeout_any_beat``
     - read kept by a transfer that does not answer it
     - 4,164, under 1 s
     - ``timeout_visit``
   * - ``step_pipeline_timeout_visit_first``
     - response taken in time was dropped
     - 312,248, 3 s
     - ``timeout_visit``
   * - ``step_pipeline_timeout_clear_keeps_phase``
     - response taken in time was dropped
     - 120,680, 2 s
     - ``timeout_contract``
   * - ``step_pipeline_timeout_offer_keeps_timed_out``
     - second result for one lookup
     - 589,952, 8 s
     - ``timeout_unanswered``
   * - ``step_pipeline_timeout_straight_pending``
     - two nodes at the compare
     - 66,724, under 1 s
     - ``timeout_busy_port``
   * - ``step_pipeline_timeout_no_pair_age``
     - every lookup can end
     - 354,549, 38 s
     - ``timeout_lost_beat1``
   * - ``step_pipeline_timeout_sweep_stops``
     - deadlock
     - 8,592, under 1 s
     - ``timeout_pair_wrap``
   * - ``step_pipeline_timeout_no_urgent``
     - offer not handed over within its bound
     - 2,103,570, 21 s
     - ``timeout_busy_port``
   * - ``step_pipeline_timeout_hold_ready``
     - offer not handed over within its bound
     - 3,558,768, 37 s
     - ``timeout_busy_port``
   * - ``step_pipeline_timeout_wait_compare``
     - offer not handed over within its bound
     - 4,279,072, 49 s
     - ``timeout_busy_port``
   * - ``step_pipeline_timeout_zero_straight``
     - every time-out is handed over
     - 22,060, 1 s
     - ``timeout_zero_straight``
   * - ``node_read_timeout_zero_stops``
     - every time-out ends
     - 1,585,232, 51 s
     - ``timeout_zero``
   * - ``node_read_timeout_zero_ages``
     - pair closed by its age with its beat 1 due
     - 1,244, 0.1 s
     - ``timeout_zero_late_beat1``
   * - ``node_read_timeout_late_step``
     - kept node is not the one its read asked for
     - 54,217, 0.3 s
     - ``timeout_late``

- **The port term.** Context 2's read has seen one visit, and its beat 0 is taken at the port in
  the cycle of the next. Without the port in "answered" the visit times the read out, the beat 0
  waits in the buffer under the shadow of the time-out, is dropped as it leaves, and the lookup
  ends TIMEOUT. Test ``timeout_visit``: a visit in each cycle around a beat 0 at the port, with
  READ_TIMEOUT 1 and 2.
- **The buffer term.** Context 0's beat 1 is lost, so its pair is still open when context 2's beat
  0 is taken at the port. In the next cycle that beat 0 stands at the buffer head while the open
  pair is closed alone, and the visit in that cycle, the second after context 2's read, times the
  read out without the buffer in "answered". The beat 0 is dropped as it leaves. With a longer
  step the same happens while a beat 0 waits for staging room. Test ``timeout_contract``: beat 0
  offered exactly READ_TIMEOUT counted cycles after its read with staging busy, and
  ``timeout_visit`` with the beat 0 in the buffer.
- **Only beat 0 answers (R8).** Both transfers of context 2's response are lost. In the cycle of
  its second visit, context 0's beat 1 is taken at the port with its tag corrupted to 2.
  If any transfer with the tag answered, that visit would keep the read a sweep longer. Counting
  only transfers marked beat 0 times it out there. A transfer without trust that is marked beat 0
  still keeps the read, once per visit at which it is seen, and the check allows it. Test
  ``timeout_visit``: a corrupted beat 1 that carries the visited tag.
- **The clear goes ahead of the visit.** Context 0's beat 0 leaves the buffer and its clear is
  pending while a visit steps the context, and the pending clear is not in "answered". If the
  visit's write lands on top of the clear, the answered read goes back to AWAIT_OLD with its
  phase set. The node's next read then starts with that phase, the next visit times it out at
  once, and its beat 0, taken in time, is dropped. With the clear ahead of the write, as designed,
  the pending clear in "answered" is redundant: a run without it passes (991,686 states,
  without the liveness proof). We keep it. Test ``timeout_visit``: a visit in the cycle of the pending clear.
- **The clear resets the phase.** Release 1.1 clears only ``awaiting_q``. With that clear kept as
  it is, a read answered after one visit is left TIMED_OUT. A read is taken only for an idle
  context and does not clear the phase, so the node's next read starts as AWAIT_OLD, the next
  visit times it out and its beat 0 is dropped, or the visit hands the stale time-out over beside
  the node's own result. The clear must set both flags to 0. Test ``timeout_contract``: a read
  answered after one visit, with the next read of the lookup answered in time and one result.
- **Loading the offer ends the time-out.** If the visit that loads the offer left its context
  TIMED_OUT, the next visit to it would load the offer a second time and the lookup would get two
  TIMEOUT results. The write of that visit sets the context idle. Test ``timeout_unanswered``:
  one read never answered, exactly one TIMEOUT result and TIMEOUTS at 1.
- **A time-out takes over a straight node that waits for its beat 1.** A straight node holds the
  step's state and key registers until its pair ends. A take that leaves the node on the straight
  route brings it to the compare together with the pseudo-node, with its registers overwritten
  (``step_pipeline_timeout_straight_pending``). Holding the offer back until the pair ends can
  wait for ever under READ_TIMEOUT 0 (``step_pipeline_timeout_zero_straight``). Context 0 loses
  its beat 0 and times out, context 1's beat 0 goes straight, a wrap loads 0, the visit loads the
  offer, and context 1's beat 1 is lost. No wrap ages the pair and no other lookup sends a
  transfer, so the pair never ends. The time-out therefore takes over the node's token and reads
  at once, and the node continues from a staging entry. In the cycle in which the pair ends the
  node no longer waits, and the take goes beside it, since its compare comes one cycle ahead of
  the pseudo-node's. Tests ``timeout_zero_straight`` and ``timeout_busy_port``, where straight
  pairs end in the cycle after they begin.

  The liveness that every lookup can end does not show the endless wait. In
  ``step_pipeline_timeout_zero`` the case is reachable, but a later wrap can still load a
  non-zero READ_TIMEOUT that ages the pair, and a third lookup's transfer can close it, so every
  lookup can still end. The hand-over bound is checked only at full load, which writes no 0. Only
  the property that every time-out is handed over looks at the offer itself, and only with 0 kept
  and two lookups is there no way out.
- **A lost beat 1 needs the pair age (R2).** A beat 0 reserves the staging entry and its beat 1 is
  lost. Without the age the pair never closes, staging never
  empties, every start waits and no lookup can end. Test ``timeout_lost_beat1``: a lost beat 1 as
  the last transfer on the staged and the straight route, each ending in a re-read.
- **The sweep never stops (S2).** Context 0 has timed out and its visit fills the offer, while
  context 1's beat 1 is lost as the last transfer with its pair open on the straight route. With the
  offer held back until that pair ends, a sweep that stopped while the offer is full would never
  reach the wrap that closes the pair, and the engine would deadlock. Any other lookup's response
  closes the pair, so ``step_pipeline_timeout_sweep_stops`` holds the offer back and sends commands
  for two contexts only. With the take-over a stopped sweep no longer deadlocks (a run with the
  stopping sweep and the take-over passes, with 11,595 states for two lookups and 330,365 for
  three), but the sweep still never stops, so the age of an open pair never rests on the offer. Test
  ``timeout_pair_wrap``.
- **Urgency goes ahead of nodes (S1, R6).** At full load a node starts or leaves the queue in
  every cycle with a free token, so an offer that only takes cycles without them is never taken,
  while the request port keeps taking reads. Test ``timeout_busy_port``: a lost read under a
  response port busy in every cycle, with its TIMEOUT result within the bound.
- **``mem_rsp_ready`` keeps its release 1.1 rule (S1).** Holding ``mem_rsp_ready`` low while the
  offer is urgent, in place of the urgent priority, misses the bound too, since the nodes already
  in the buffer still go first. If the offer also waited for an open straight pair, the hold
  would deadlock the engine as S1 describes, since the pair's beat 1 could no longer be taken and
  neither the take nor the pair's age could come while ``mem_req_ready`` cycles go by. With the
  take-over that wait is gone, and with ``HANDOVER_BOUND`` raised to 7 the hold passes
  (11,483,246 states, 162 s), so the hold costs latency, not liveness. Test
  ``timeout_busy_port``.
- **The straight test needs the open pair.** ``bypass_pending_q`` stays set through the straight
  node's compare, the cycle after its pair ends. At full load that cycle is the only one with a
  free token, and a new beat 0 takes the token in it whenever the offer waits for
  ``bypass_pending_q`` alone, as the first design's test did. The test must be
  ``bypass_pending_q`` and ``second_beat_q`` and not ``pair_ending``. Test
  ``timeout_busy_port``.
- **READ_TIMEOUT 0 must not stop the sweep (R4).** Context 1's read is timed out, software writes
  0, and the next wrap loads it. A sweep that stopped while 0 is in force would never visit
  context 1 again, its time-out would never end, and a value written back would never be loaded,
  since that takes a wrap. Test ``timeout_zero``: 0 written just before a time-out, then 4,096
  written back.
- **With READ_TIMEOUT 0 a wrap ages nothing (S3).** If every wrap aged the open pair, a beat 1
  that comes several sweeps after its beat 0, which 0 allows, would find its pair already closed
  alone. Test ``timeout_zero_late_beat1``.
- **A late response reaches a step read even when its address matches.** Context 1's predecessor
  read of A is answered late, after the read timed out, the TIMEOUT result was taken and the tag
  was reused for a lookup that also starts with a predecessor read of A. The late node passes the
  own-address check, the lookup issues a step read of D, and the new predecessor read's own
  response is taken as the node of that step read. So the own-address check does not confine a
  late response to first and predecessor reads: any late response shifts the tag's later
  responses by one until a read checks an address that differs. Beyond the contract every lookup
  still ends with exactly one result (``node_read_timeout_late`` passes). Test
  ``timeout_late``: a late response after tag reuse, with the new lookup's first read to the same
  node, where the testbench expects a wrong result as the listed limitation and checks only that
  one result leaves.
- **The contract needs beat 1.** A contract on beat 0 alone is not enough. In a run with beat 1
  unbound, context 0's beat 0 is lost and its beat 1 is held back past the time-out, the tag's
  next lookup takes it as the answer to its first read (closed alone as a failed node), the
  re-read takes the first read's own response, and the step read after it takes the re-read's
  response: a wrong node with one lost transfer and no late beat 0. A beat 1 later than the
  second moving wrap after its beat 0 does the same inside one lookup, because the pair is closed
  alone first. The models therefore state the contract for both beats. Test
  ``timeout_lone_beat1``: beat 0 lost and beat 1 delivered just before the time-out.

Three counterexamples of the first design no longer apply as they were:

- ``step_pipeline_timeout_no_withdraw`` showed that the find-first had to withdraw its offer for
  two cycles after a hand-over. The sweep has no find-first, and the offer is loaded only while it
  is empty, so it cannot present a context twice. What remains of that finding is that loading the
  offer must end the time-out, now ``step_pipeline_timeout_offer_keeps_timed_out``.
- ``step_pipeline_timeout_boundary_first`` put the boundary ahead of the 1.1 clear. The visit
  takes its place in ``step_pipeline_timeout_visit_first``, where the failure shows as a dropped
  beat 0 rather than a second result, because the visit's write now lands a cycle later.
- ``node_read_timeout_zero_stops`` stopped the interval counter at 0. It now stops the sweep, the
  same fault in the sweep's terms.

The first design also let a lone beat 1 answer its read at the port and in the buffer. Now only
a transfer marked beat 0 answers, so a lone beat 1 that waits in the buffer when its read times
out is dropped under the time-out's shadow, and the lookup ends TIMEOUT. One that leaves the buffer
in the cycle of that visit still begins its pair, whose clear wipes the time-out, and the node
fails its checks. Either way the lookup gives one result.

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
- a visit counts a read as answered only for a transfer with its tag and beat number bit 0,
  taken at the port or waiting in either buffer entry, or for its pending clear;
- the 1.1 clear sets both flags to 0, goes ahead of the visit's write, and so also wipes a
  time-out;
- the visit's write steps the context from its own flags and not from the copy, so a clear that
  the copy missed is not undone, and a read taken in the cycle that loads the copy is folded into
  it;
- a time-out marks the buffer entries of its tag as shadowed, since its awaited flag clears a
  cycle later;
- the visit that loads the offer also sets its context idle, and a visit that finds the offer
  full leaves its context timed out; the sweep never stops;
- while a straight node waits for its second transfer (``bypass_pending_q`` and
  ``second_beat_q`` and not ``pair_ending``), staging takes the offer at once, the time-out takes
  over the node's step token and its state and key reads, and the node takes a staging entry,
  written or cancelled when its pair ends;
- the staging entry of such a node holds starts back only once its second transfer is in
  (``diverted_q``), a rule that the models do not check;
- with no straight node waiting, staging takes the offer only with a free token;
- once the offer is urgent, ``bypass_ok`` and the queue read fall while it can go, and
  ``mem_rsp_ready`` keeps its release 1.1 rule;
- the open pair ages only at a wrap with ``moving_q`` 1, and is closed at the second such wrap
  with no transfer at the buffer head.
