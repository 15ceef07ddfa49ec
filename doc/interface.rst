=====================
margam-te interface
=====================

margam-te walks skip lists and plain linked lists in pooled rack memory on behalf of the host.
A lookup enters on the east edge, the engine reads one 128-byte node at a time over the west
edge, and the result leaves on the east edge. The engine holds 256 lookups in flight, one for
each context. This page gives what is seen at the ports and registers, fully enough to verify
the block from. It describes release 1.1 and the read time-out that release 1.2 adds. Every rule
of release 1.2 says so, and everything else holds for both releases.

Clocks and resets
=================

The block comes in two speed grades. In the 900 MHz grade (release 1.2) ``clk`` runs at 900 MHz
(1.111 ns) and ``ctl_clk`` at 450 MHz (2.222 ns). In the 1 GHz grade (release 1.3) ``clk`` runs at
1 GHz (1.000 ns) and ``ctl_clk`` at 500 MHz (2.000 ns). Both come from one root outside the
block, and every rising edge of ``ctl_clk`` falls on a rising edge of ``clk``. Every port but the
AXI4-Lite port is timed on ``clk``. There is no asynchronous input apart from the two reset pins.

Every timing rule on this page is stated in cycles of ``clk`` or ``ctl_clk``, and each holds
unchanged in both grades. margam-te integration turns the ones that software sets from a time in
nanoseconds into cycles for each grade.

``rst_n`` resets the core and ``ctl_rst_n`` the control registers. Both are active low and are
sampled by a two-flop synchronizer on their own clock, so assertion and release each take effect
two cycles later, and the reset then spreads through registered stages. Each reset must be held
low for at least 16 ``ctl_clk`` cycles (32 ``clk`` cycles) with both clocks running.

Ports
=====

All valid/ready pairs follow the usual rule: a transfer happens on a rising edge of the port's
clock where valid and ready are both 1, and a source never withdraws valid or changes its
payload before the transfer. Every output is driven from a register, and each valid and ready
output also passes one AND gate with the reset of its unit. After reset the valid and
ready outputs and the AXI4-Lite responses are known at once. Payload outputs (the address, tag,
value, status, hop and data fields) are unknown until the first transfer on their port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``host_cmd_valid``, ``host_cmd_ready``
     - in, out
     - 1, 1
     - lookup command handshake
   * - ``host_cmd_key``
     - in
     - 128
     - search key, an unsigned number
   * - ``host_cmd_list``
     - in
     - 6
     - list number, 0 to 63
   * - ``host_cmd_tag``
     - in
     - 8
     - the context that runs the lookup
   * - ``host_res_valid``, ``host_res_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``host_res_value``
     - out
     - 48
     - value pointer of the node found, else 0
   * - ``host_res_status``
     - out
     - 3
     - result status, see below
   * - ``host_res_hops``
     - out
     - 12
     - node reads issued for this lookup
   * - ``host_res_tag``
     - out
     - 8
     - the command's tag
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - node read handshake
   * - ``mem_req_addr``
     - out
     - 48
     - byte address of the node, a multiple of 128
   * - ``mem_req_tag``
     - out
     - 8
     - context number, echoed by the response
   * - ``mem_rsp_valid``, ``mem_rsp_ready``
     - in, out
     - 1, 1
     - response beat handshake
   * - ``mem_rsp_data``
     - in
     - 512
     - one half of the node, byte k in bits [8k+7:8k]
   * - ``mem_rsp_tag``
     - in
     - 8
     - tag of the read
   * - ``mem_rsp_err``
     - in
     - 1
     - the fabric could not read the data
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave on ``ctl_clk``, 12-bit address, 32-bit data
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Result status
-------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - FOUND
     - a node with the search key was read; ``host_res_value`` holds its value pointer
   * - 1
     - NOT_FOUND
     - the key is not in the list
   * - 2
     - LIST
     - the list's tower entry is not valid
   * - 3
     - CHECK
     - at least RETRY_LIMIT node checks failed since the last advance or descent
   * - 4
     - WINDOW
     - the next address is not 128-byte aligned or lies in no enabled window
   * - 5
     - HOPS
     - the next read would take the hop count past HOP_LIMIT
   * - 6
     - TIMEOUT
     - from release 1.2: a read of the lookup was not answered in time (see Read time-outs);
       ``host_res_value`` is 0

Code 7 is not used. Release 1.1 does not use code 6 either.

Node format
===========

A node is 128 bytes at a 128-byte aligned address. The fabric returns it as two transfers on
the response port, one right after the other with no other transfer between them, beat 0
(bytes 0 to 63) first, both with the read's tag. Responses to different reads come back in any
order.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0 and 1
     - [31:0]
     - CRC-32C of bits [511:32] of the same beat
   * - 0 and 1
     - [63:32]
     - version, equal in both beats
   * - 0 and 1
     - [64]
     - beat number
   * - 0
     - [71:68]
     - level count, 1 to 12
   * - 0
     - [207:80]
     - key
   * - 0
     - [255:208]
     - value pointer
   * - 0
     - [495:256]
     - forward pointers 0 to 4, pointer i in bits [48i+303:48i+256]
   * - 1
     - [127:80]
     - the node's own address
   * - 1
     - [463:128]
     - forward pointers 5 to 11, pointer i in bits [48(i-5)+175:48(i-5)+128]

Other bits are reserved. They are covered by the CRC and otherwise ignored. A pointer of zero
ends its level. Forward pointers at or above the node's level count are taken as zero.

The CRC is the standard CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected input and output,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, check value 0xE3069283 for the ASCII string
"123456789"). It runs over the 60 bytes 4 to 63 of the beat in ascending order, and the result
is stored little-endian in bytes 0 to 3, so bits [31:0] hold the CRC value as a number.

Lists and the head tower
========================

The engine knows 64 lists through the head tower. An entry is 768 bits, written from the
holding register (see the registers) and laid out as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [176j+127:176j]
     - slot j key, j = 0 to 3
   * - [176j+175:176j+128]
     - slot j pointer
   * - [751:704]
     - head address: the head node of a skip list, the first node of a chain
   * - [755:752]
     - level count of a skip list, 1 to 12
   * - [756]
     - list kind: 0 skip list, 1 chain
   * - [767:757]
     - reserved, written as 0

Slot j describes level (level count - 1 - j) of a skip list: its pointer is the head node's
forward pointer on that level, and its key is the key of the node that pointer names. Slots at
or above the level count are ignored. A skip list's top level is empty only if the whole list
is, so a zero pointer in slot 0 marks an empty list. The head node is an ordinary node whose
key is never compared.

Traversal
=========

Each lookup runs in the context named by its tag. The context keeps x (the last node whose key
is known to lie below the search key, or the node being re-read), a level, the hop count, the
retry count and the kind of its outstanding read. There are three kinds of read:

- predecessor read: x is read again for its pointers; its own address must equal x;
- step read: the candidate x.fwd[level] is read and its key compared;
- first read: the first node of a chain is read and its key compared; x is that node, so its
  own address must equal x.

Start
-----

A command for a list whose valid bit is 0 ends LIST without a read. For a chain, a head address
of 0 ends NOT_FOUND without a read; otherwise x becomes the head address at level 0 and a first
read of it is issued.

For a skip list with level count L, the used slots are j = 0 to min(L, 4) - 1, and a slot with
a zero pointer counts as above every key. In order:

1. the pointer in slot 0 is zero: NOT_FOUND without a read;
2. some used slot holds the search key: x becomes the head node at that slot's level, and the
   first read is a step read of the slot's pointer (the lowest such j);
3. some used slot's key lies below the search key: x becomes that slot's pointer at that slot's
   level, and the first read is a predecessor read of x (the lowest such j, which is the highest
   level);
4. otherwise, with L of 4 or less: NOT_FOUND without a read;
5. otherwise x becomes the head node at level L - 5, and the first read is a predecessor read.

The tower entry and the list's valid bit are read together in one cycle.

Node checks
-----------

A node passes its checks when both beats have a correct CRC, beat 0 has beat number 0 and beat 1 has
beat number 1, the versions are equal, ``mem_rsp_err`` is 0 on both transfers, the second transfer
carries the first one's tag, and, for a predecessor or first read, bits [47:7] of the node's own
address equal x. A node that fails is re-read: a predecessor read and a first read repeat as they
are, and a step read repeats through a predecessor read of x, because the candidate may have just
been unlinked. Each failure adds one to the retry count, and the lookup ends CHECK when the count
reaches or exceeds RETRY_LIMIT. Only an advance or a descent sets the retry count back to 0.

Decision
--------

With a node that passed:

- predecessor read: the level drops, without a read, past every level whose pointer in x is
  zero. If no level is left, the lookup ends NOT_FOUND. Otherwise the next read is a step read
  of x.fwd[level].
- step or first read, key equal to the search key: FOUND with the node's value pointer.
- key below the search key (advance): x becomes the node, its address taken from bits [47:7] of its own
  address field, the retry count is cleared, the level drops past zero pointers of the new x as above,
  and the next read is a step read of x.fwd[level], or the lookup ends NOT_FOUND.
- key above the search key, skip list, level 0: NOT_FOUND.
- key above the search key, skip list, level above 0 (descent): the level drops by one, the
  retry count is cleared, and the next read is a predecessor read of x.

A chain stays on level 0 and compares only for equality: a node whose key differs is advanced
to, whether its key is above or below.

A candidate refused on one level is read and refused again when a lower level leads to it. The
engine keeps no record of refused pointers, so a writer that relinks nodes between two reads
can never make it skip a level.

Bounds
------

Before every read, including the first, the engine checks the address and then the hop count:

- WINDOW: the address is not a multiple of 128 or lies in no enabled window;
- HOPS: the hop count already equals or exceeds HOP_LIMIT.

Each read issued adds one to the hop count, and ``host_res_hops`` reports the reads issued for
the lookup.

Commands and results
====================

The tag is the context number. A command whose tag is still in flight (accepted and its result
not yet taken on the result port) is accepted, held at the head of the command queue and blocks
the commands behind it until that result has been taken. The host keeps a tag's result and its
next command in that order.

Results leave in the order in which lookups end, not in command order. The result queue holds 8
results. When the host holds ``host_res_ready`` low, lookups that end wait, nodes then collect in
staging, and ``mem_rsp_ready`` falls once staging is full. Starts wait too.

``host_cmd_ready`` is 0 while ENABLE is 0, while the core is in reset and during the drain.
Commands already accepted are carried out whatever ENABLE does later.

Reads and responses
===================

A context has at most one read outstanding, so the read's tag is the context number. A read is
outstanding from its request transfer until a transfer with its tag begins a pair, which is
normally beat 0 of its response. From release 1.2 a read also stops being outstanding when it
times out (see Read time-outs). The fabric
returns the two transfers of a response one after the other, beat 0 first.

The engine pairs response transfers in arrival order, and returns to the pair boundary by itself
when that order is broken. A transfer is trusted when ``mem_rsp_err`` is 0 and its CRC is
correct, and only a trusted transfer is placed by its beat number (bit 64):

- a transfer that follows the first transfer of a pair ends the pair, unless it is a trusted
  beat 0. A trusted beat 0 begins a new pair, and the waiting first transfer is closed alone;
- a trusted beat 1 that begins a pair is closed alone in the next cycle;
- a transfer without trust never moves the boundary, so a corrupted beat number (a flipped
  bit 64 fails the CRC) is paired by arrival order.

A first transfer closed alone makes a node that fails its checks for its context (the node is
re-read as in Node checks), or a dropped pair if no read was outstanding for its tag. The tag of
the second transfer does not move the boundary: a transfer with another context's tag ends the
pair, whose node then fails its checks, so a corrupted tag spoils one node and never another
context's. Beats that arrive swapped give one failed node for the read, and the beat 0 that
follows begins a pair of its own, which is dropped because its read is no longer outstanding.

A pair whose first transfer carries the tag of a context with no read outstanding in the cycle that
transfer is taken is dropped, and each of its transfers is counted in DROPPED as it leaves the
response buffer. A read taken in the same cycle as such a first transfer does not save the pair.

The fabric must let responses overtake requests: the engine takes a response whenever staging
has room, whatever the request port does. The engine never starts a new lookup's read while a
node is waiting in the staging queue or a continuing lookup's read is in the window-check stage,
so new lookups take no room ahead of the reads of lookups in progress. A fabric that accepts a
read for every response it returns, with at least one buffer, cannot deadlock the engine.

Read time-outs
==============

From release 1.2 the engine ends a lookup whose read the fabric does not answer. In release 1.1
such a lookup waits until a core reset, and a later command with its tag blocks the command
queue. Everything in this section is from release 1.2.

The sweep
---------

Time-outs are measured in counted cycles, the ``clk`` cycles in which ``mem_rsp_ready`` is 1.
Cycles in which the engine holds the response port off, because staging is full or the core is
in reset, do not count, so the engine's own back-pressure never times a read out.

The engine looks at one context at a time. A sweep visits contexts 0 to 255 in turn, one visit
per step, and then starts again at 0. A step lasts S counted cycles, and a sweep P counted
cycles:

- S = 1 for READ_TIMEOUT 0 to 256, and S = ceil(READ_TIMEOUT / 256) above that;
- P = 256 S, so READ_TIMEOUT <= P < READ_TIMEOUT + 256 for READ_TIMEOUT of 1 and more.

The visit to a context falls in the counted cycle that ends its step. The step from context 255 to
context 0 is the wrap. At each wrap the engine loads READ_TIMEOUT as the value in force for the next
sweep, so a whole sweep runs on one value. After a core reset the sweep starts with context 0 and
the value that READ_TIMEOUT holds as the reset ends, and the first step begins with the first
counted cycle, so context 0 is visited in the S-th counted cycle. The sweep does not stop, and
visits are set by the counted cycles and the value in force alone. With 0 in force the sweep runs
with S = 1 but moves no read on (see READ_TIMEOUT 0 and writes).

Reads
-----

A read counts from the cycle in which its request transfer is taken. While a value above 0 is in
force, the first visit to its context after that cycle moves the read into its second sweep, and
the second visit times it out unless the read is answered. A visit in the cycle in which the read
is taken does not count for it.

A timed-out read is no longer outstanding, so a pair that its tag begins is dropped and counted
in DROPPED as in Reads and responses. The time-out ends at the next visit to its context, where
the engine hands the context to the step through a single hand-over register. If that register
still holds an earlier time-out, the visit leaves this one under way until the context's next
visit, one sweep later.

When the step takes the context, the lookup ends with TIMEOUT, value 0 and the hop count of the
reads issued for it, the lost one included. No read is issued for it. Its result goes through the
result queue like any other, it is counted once in TIMEOUTS as it enters the queue, and it is not
a check failure. The tag stays in flight until the host takes the result, as for every result.

With one value in force throughout, a read that is never answered is timed out more than P and
at most 2P counted cycles after the read. Its time-out ends more than 2P and at most 3P counted
cycles after the read, plus one sweep, P, for each visit that found the hand-over register full.

Answered reads
--------------

At a visit the read of the visited context counts as answered when one of these holds:

- a transfer with its tag and beat number 0 (bit 64) is taken at the port in that cycle;
- such a transfer waits in the response buffer;
- a transfer with its tag began a pair in the cycle before.

A transfer in second place that ends the pair leaves the buffer in the cycle after it is taken, or
in the cycle after its first transfer leaves if that is later.

Only the beat number is looked at, not the CRC. A corrupted beat 1 that carries the visited tag
therefore does not hold a time-out back. A transfer marked beat 0 that then does not begin a pair
(one without trust in second place, which ends the pair before it) does hold it back, by one sweep
for each visit at which it is seen. A read answered in this sense is not timed out at that visit,
and the pair that its transfer begins ends the wait for it as in release 1.1.

A transfer marked beat 1 that begins the read's pair (a lone beat 1, or a beat 0 whose bit 64 was
corrupted) counts only from the cycle in which it begins the pair. If the read times out while
that transfer waits in the response buffer, the pair is dropped. If it leaves the buffer in the
cycle of the visit that times the read out, the pair still begins and ends the time-out, and the
node fails its checks as in Node checks. Either way the lookup gives exactly one result.

Hand-over to the step
---------------------

An ended time-out waits in the hand-over register until the step takes it, with a free step token or
with the token of a node that went straight to the step and waits for its second transfer. At first
nodes go ahead of it: the step takes the register only in a cycle in which no node begins at the
response buffer or leaves staging. Once it has waited 16 cycles, from its 17th cycle on, it goes
ahead of nodes. A beat 0 that would have gone straight to the step then takes a staging entry
instead (or waits at the head of the response buffer when staging is full), and a staged node leaves
staging one cycle later. ``mem_rsp_ready`` keeps its release 1.1 rule throughout.

A straight node that waits for its second transfer never holds the time-out back. The step takes
the register at once, and the node takes a staging entry instead and continues from staging when
its second transfer comes. Until then that entry does not hold starts back.

With the host taking results, the step takes the register no later than the 20th cycle after the
visit that ended the time-out. From the 17th cycle on, only cycles in which the request port
accepts a read (``mem_req_ready`` 1) count towards the 20. The TIMEOUT result enters the result
queue 5 cycles after the step takes the register, when a result credit is free. With no other
traffic the step takes the register in the cycle after the visit, the result enters the result
queue 6 cycles after the visit and is offered on the result port 8 cycles after it.

The bound holds under full load too. The workload and latency figures of release 1.1 do not
change, because with the reset value of READ_TIMEOUT no read times out there.

Time-outs in one sweep
----------------------

Any number of contexts, up to all 256, can time out in one sweep, and each gives exactly one
TIMEOUT result. The time-outs end at their visits, in sweep order (ascending context number from
where the sweep stands, 255 followed by 0), at most one at each visit and so at least one step
apart, and their results enter the result queue in that order. A time-out whose visit found the
hand-over register full ends one sweep later and takes its place in the sweep order there.

With no other traffic and the host taking results as they come, every visit finds the register
empty when S is 2 or more (READ_TIMEOUT above 256), so the results come one per step. When S is 1,
a visit in the cycle after the visit that filled the register finds it full, so of contexts that
time out at consecutive visits, the second, fourth and so on give their results one sweep later.

The fabric contract
-------------------

The fabric contract bounds both beats of a response, each of which may also never come:

- beat 0 is offered within READ_TIMEOUT counted cycles of its read;
- beat 1 is offered within READ_TIMEOUT counted cycles of its beat 0;
- the beat 1 of a lost beat 0 is offered within READ_TIMEOUT counted cycles of the read.

With one value in force, a read is timed out more than P counted cycles after it was taken, and P is
at least READ_TIMEOUT, so a beat 0 within the contract is always taken at the port before the visit
that could time its read out. It then counts as answered until its pair begins, which clears the
read. An open pair is closed by its age only more than P after it began (see Open pairs). A fabric
that keeps the contract therefore never has a read timed out or a pair closed by its age.

Open pairs
----------

In release 1.1 a pair closes only when the next transfer arrives, so a lost beat 1 that is the
last transfer leaves its pair open and every start waiting. From release 1.2 the open pair has an
age. A wrap at which a pair is open and a value above 0 is in force (the value of the sweep that
the wrap ends) ages the pair. At the next such wrap a pair that is still open is closed alone in
that cycle, provided no transfer waits in the response buffer and the pair was not begun in the
drain. A wrap in the cycle in which the pair's first transfer leaves the response buffer does not
age it. A pair is thus closed more than P and at most 2P counted cycles after it began, with one
value in force.

A pair closed this way makes a node that fails its checks, which is re-read as in Node checks, or
a dropped pair if its first transfer was dropped. The drain keeps its own rule (see Resets). A
beat 1 that arrives after its pair was closed by its age breaks the fabric contract. It begins a
pair of its own and is handled as a late response (see Late responses).

With 0 in force no wrap ages a pair, as in release 1.1, so a beat 1 may follow its beat 0 at any
distance.

READ_TIMEOUT 0 and writes
-------------------------

A write of READ_TIMEOUT takes effect at the first wrap from the cycle in which its write response
is first offered, with the value that the register holds then, so it waits at most one sweep of
the value in force. A sweep runs wholly on one value.

While the value changes, the fabric contract holds each beat to the smallest of these values:
the value in force when the read is taken, and the values that READ_TIMEOUT holds from the read
(for beat 1 of a pair, from its beat 0) until the beat is offered. A value of 0 sets no limit and
is left out. The value in force counts because the sweep runs on it for up to one sweep after a
write.

With 0 in force no visit moves a read on or times it out, and no wrap ages a pair. A time-out
already under way still ends at its context's next visit and gives its result, whatever an open pair
does. When 0 is written just before a read would time out, the visit that times it out may still
fall in a sweep that runs on the old value, and the time-out then ends at a later visit as usual. A
read taken while 0 is in force counts from the wrap that puts a value above 0 in force, and its
first visit after that wrap moves it into its second sweep.

Resets with time-outs under way
-------------------------------

A core reset ends every lookup without a result, time-outs under way and the one in the
hand-over register included. It restarts the sweep at context 0 with the value that READ_TIMEOUT
holds, which the core reset keeps, like the counters.

A control reset sets READ_TIMEOUT to its reset value, which takes effect at the next wrap, and
TIMEOUTS to 0. The core and its sweep run on, so time-outs under way end and give their results
as before.

Late responses
--------------

A response that comes later than the fabric contract allows is handled by the state of its
context when its first transfer is taken at the port:

- While the time-out is under way, after it has ended, or whenever the context awaits no read,
  the pair is dropped and both transfers are counted in DROPPED.
- Once the host has reused the tag and the new lookup's read is outstanding, the late pair is
  taken as that read's node.

.. list-table:: Late pair taken as the node of a new read
   :header-rows: 1

   * - new read
     - outcome
   * - first read
     - the own-address check fails unless the late node lies at x, and the read is repeated as in
       Node checks, with its retry counted. A late node at x passes, and the tag's later
       responses are then shifted by one (see below)
   * - predecessor read
     - as a first read
   * - step read
     - there is no own-address check, so the late node is compared and followed as if it were
       the candidate, and the lookup can end with a wrong status or value

The new read's own response then finds that read already answered and is handled as a late
response in turn. When it is taken as the node of the lookup's next read, every later response
of the tag answers the read after its own, until a read whose address check fails. A late
response can therefore mislead a step read even when its own address matches the read it
answers. A lookup that goes wrong this way is a limitation of release 1.2, which only the fabric
contract excludes.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a tower commit during lookups of that list
     - each lookup sees the old entry and valid bit or the new ones, never a mix
   * - a window, HOP_LIMIT or RETRY_LIMIT written while lookups use it
     - each check uses the value in force in its cycle; a window changed by several writes can
       be seen half-written, so a window is disabled while it is changed
   * - an AXI4-Lite read and write in the same cycle
     - the write is carried out first and the read returns the new value
   * - a command whose tag is in flight
     - held at the head of the command queue until that tag's result is taken
   * - a response for a context that awaits none
     - both transfers dropped and counted in DROPPED
   * - starts and steps on the key memory, the state memories and the request port
     - steps go first; a start waits, and issues no read while a node is in the staging queue
       or a step read is in the window-check stage
   * - a full staging queue
     - ``mem_rsp_ready`` is 0 until a node leaves staging
   * - the result port held off
     - lookups that end wait in the pipeline, then staging fills
   * - counter events and a counter clear in the same cycle
     - the clear wins and the event is lost
   * - a visit and a transfer marked beat 0 with the visited context's tag taken at the port in
       the same cycle (from release 1.2)
     - the read counts as answered and is not timed out at that visit
   * - a visit and a read of the visited context taken in the same cycle (from release 1.2)
     - the read counts from the next visit
   * - a write of READ_TIMEOUT within a sweep (from release 1.2)
     - the sweep in force runs to its wrap, and the value written takes effect there
   * - time-outs ending in one sweep (from release 1.2)
     - one at each visit, in sweep order, and their results enter the result queue in that order
   * - an ended time-out and nodes on the step (from release 1.2)
     - nodes go first while the hand-over register has waited up to 16 cycles, then the time-out
       goes first. A straight node that waits for its second transfer never holds it back

Registers
=========

The AXI4-Lite slave decodes address bits [11:2]. It serves one transfer at a time and drives
BRESP and RRESP OKAY (0), or SLVERR (2) for an address that no register decodes, including the
windows at and above NUM_WINDOWS. Such a read returns 0 and such a write changes nothing. Write
strobes act byte by byte on read-write registers. A command register acts on every write to it,
whatever the strobes. A read of a write-only register returns 0, and a write to a read-only
register is ignored, both with OKAY. A write to a read-write register reaches the core in the
cycle in which its write response is first offered.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] ENABLE
   * - 0x004
     - STATUS
     - RO
     - 
     - [0] CORE_RESET, the core is in reset; [1] DRAINING
   * - 0x008
     - HOP_LIMIT
     - RW
     - 256
     - [11:0] most reads for one lookup
   * - 0x00C
     - RETRY_LIMIT
     - RW
     - 3
     - [2:0] failed checks that end a lookup; 0 acts as 1
   * - 0x010
     - RESET_DRAIN
     - RW
     - 1024
     - [15:0] cycles of ``clk`` that the drain lasts after a core reset, and a drain uses the
       value held as the core reset ends
   * - 0x014
     - COUNTER_CLEAR
     - WO, command
     - 
     - [0] 1 sets every counter to 0
   * - 0x018
     - PARAMETERS
     - RO
     - 
     - [4:0] NUM_WINDOWS
   * - 0x01C
     - READ_TIMEOUT
     - RW
     - 4,096
     - [15:0] read time-out in counted cycles of ``clk``, which sets the sweep; 0 turns the
       time-out off (from release 1.2)
   * - 0x020
     - LOOKUPS
     - RO
     - 0
     - commands accepted on the host port
   * - 0x024
     - RESULTS
     - RO
     - 0
     - results taken on the host port
   * - 0x028
     - READS
     - RO
     - 0
     - read requests taken on the memory port
   * - 0x02C
     - CHECK_FAILS
     - RO
     - 0
     - nodes that failed their checks
   * - 0x030
     - DROPPED
     - RO
     - 0
     - response transfers dropped
   * - 0x034
     - TIMEOUTS
     - RO
     - 0
     - TIMEOUT results, counted as they enter the result queue (from release 1.2)
   * - 0x100 + 16i
     - WIN_BASE_LO
     - RW
     - 0
     - [31:7] window i base, address bits 31 to 7
   * - 0x104 + 16i
     - WIN_BASE_HI
     - RW
     - 0
     - [15:0] window i base, address bits 47 to 32
   * - 0x108 + 16i
     - WIN_LIMIT_LO
     - RW
     - 0
     - [31:7] window i last node, address bits 31 to 7
   * - 0x10C + 16i
     - WIN_LIMIT_HI
     - RW
     - 0
     - [15:0] window i last node, address bits 47 to 32; [31] window i ENABLE
   * - 0x200 + 4k
     - TOWER_DATA
     - RW
     - 0
     - holding register bits [32k+31:32k], k = 0 to 23
   * - 0x260
     - TOWER_COMMIT
     - WO, command
     - 
     - [5:0] list; [8] VALID: 1 writes the holding register to the list's entry and sets its
       valid bit, 0 clears the valid bit
   * - 0x264
     - TOWER_READ
     - WO, command
     - 
     - [5:0] list: the list's entry is copied into the holding register
   * - 0x268
     - TOWER_VALID_LO
     - RO
     - 0
     - valid bits of lists 0 to 31
   * - 0x26C
     - TOWER_VALID_HI
     - RO
     - 0
     - valid bits of lists 32 to 63

Unused bits read 0. In release 1.1 the offsets of READ_TIMEOUT and TIMEOUTS decode to no
register. Window i holds the nodes whose address bits [47:7] lie between its base and
its last node, both included. Counters are 32 bits wide and wrap. An address is checked against
every enabled window as its read enters the window-check stage, ahead of the request skid, so a
read already past that stage goes out even if its window is disabled meanwhile.

The write response of TOWER_READ, and of TOWER_COMMIT with VALID 1, is sent when the core has
carried out the command. While the core is in reset the command waits, and it is carried out once
the reset ends, so a write response always means that the entry was written or read. The port serves
no other transfer while it waits. A commit with VALID 0 clears the valid bit and is answered at
once, also while the core is in reset. A control reset clears every valid bit and drops a command
that is waiting. A core reset that comes after the core has carried out a command, but before the
control side has seen its acknowledge, makes the core carry the command out again after the reset,
which writes or reads the same entry.

Resets
======

A core reset (``rst_n`` low) ends every lookup without a result, empties the command and result
queues and staging, and holds ``host_cmd_ready``, ``host_res_valid``, ``mem_req_valid`` and
``mem_rsp_ready`` at 0 from edge 4, where edge 0 is the first ``clk`` edge that samples ``rst_n``
low (the synchronizer and the reset stage), so none of these ports takes a transfer from edge 4 on.
The registers, the counters, the tower and its valid bits keep their contents. Every transfer taken
at a port before it closes is counted. A response transfer that is still waiting in the response
buffer when the reset takes hold is discarded with it, and is counted in DROPPED only if the engine
had already dropped it. The core reset also clears the response pairing, so the first transfer after
it begins a pair.

When the reset ends, the engine drains for RESET_DRAIN cycles: it takes every response
transfer, drops it and counts it in DROPPED, and takes no command. A pair whose first transfer
was taken in the drain is dropped whole, so its second transfer is dropped and counted even when
it arrives after the drain. A pair begun in the drain that is still open when the drain is over
and no response transfer waits is closed. RESET_DRAIN must exceed the fabric's longest round
trip.

A control reset (``ctl_rst_n`` low) acts on the AXI4-Lite port and on every register and counter,
the tower valid bits included. A transfer accepted at ``ctl_clk`` edges 0 to 3, where edge 0 is the
first that samples ``ctl_rst_n`` low, may get no response. From edge 4 the port accepts nothing, and
every register and counter holds its reset value. The master therefore treats a control reset as the
end of every transfer in progress. The core runs on: ENABLE is 0, so no command is accepted, and
every window is disabled, so lookups in flight end with WINDOW at their next read. Lookups that end
without a read (LIST, NOT_FOUND) still return their results.

Both resets together leave the engine as at power-up once both have ended and the drain is over.

From release 1.2 both resets also act on the read time-out, as Read time-outs states.
