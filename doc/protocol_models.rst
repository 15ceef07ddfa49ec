===============
Protocol models
===============

margam-te keeps one node read outstanding per context, takes the two beats of each response in
arrival order, and writes a context's state at the decision before its next read leaves. We
checked this in two Murphi models with Rumur before the step and request units were written.
``node_read.m`` covers the messages between the engine, the fabric and a writer that changes the
list. ``step_pipeline.m`` follows the response intake, staging, step, start path and request
port cycle by cycle. Both are cut down to the smallest size at which requests meet.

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

The node-read states are explored in about 17 s, and the rest of its time goes into the
liveness proof. The counts of the two failing runs depend on how the 4 threads meet the error.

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
