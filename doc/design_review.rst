=======================
margam-te design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it: area and pins against the floorplan, budgets across boundaries and corners, the
clock and power plans and the design's own hazards. Findings 1 to 14 come from that review and
15 to 19 from a second review of the revised plan. Findings 20 to 25 come from a reading of the
signed-off design (run signoff-1) and were fixed after RTL freeze. Each fix is in margam-te interface or margam-te
specification. Each case is covered by the testbench run or script named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Level 1 holds A(10), B(20), D(30) and level 0 adds C(25). For key 25 the walk advances to
       B without learning its address, so after refusing D it re-reads A and ends NOT_FOUND.
     - serious
     - Beat 1 holds the node's own address. An advance takes x from it and a predecessor read
       checks it.
     - testbench run lists (FOUND C with the model's hop count)
   * - 2
     - The ordered tower compare ends the chain 50, 20, 70 NOT_FOUND for key 20, and an empty
       list starts its walk at address 0.
     - serious
     - A chain starts with a first read and compares only for equality. A zero tower pointer
       counts as above every key, and an empty list ends NOT_FOUND without a read.
     - testbench run lists
   * - 3
     - After a short core reset, a late response to a read from before the reset reaches the
       new walk on the same tag and passes every check.
     - serious
     - The engine drains for RESET_DRAIN cycles after a core reset, dropping and counting every
       response.
     - testbench run core_reset
   * - 4
     - Random tower contents make unwritten lists valid, a lookup between the 24 writes of an
       entry mixes old and new fields, and scan shift toggles the macro enables.
     - serious
     - 64 valid flops, a 768-bit holding register committed in one cycle, and wrappers that hold
       the enables low in test mode.
     - testbench run registers; the sign-off command's gate-level runs, whose random starts
       fill the macros; the scan shift simulation of ``make own-checks``
   * - 5
     - The key macro (84 um) and both register files (33.6 um each) stacked with their pins west
       need 151 um in a 126 um core.
     - serious
     - The key macro is stacked with one register file. The other stands in the band between
       the staging pairs, which the measured core (131.76 um) makes 38.2 um high, or beside the
       key column when the band is short.
     - floorplan script flow/floorplan.py and scripts/check_floorplan.py (every pin channel at
       least 10 um)
   * - 6
     - A candidate whose reads always fail never reaches RETRY_LIMIT, because the passing
       predecessor reads between its reads clear the count, and the walk runs to HOPS.
     - moderate
     - Only an advance or a descent clears the retry count.
     - testbench run checks
   * - 7
     - A read at 0x1FC0 returns beat 1 of one node and beat 0 of the next, each with a good CRC.
     - moderate
     - Each beat carries its beat number, and an address that is not 128-byte aligned ends the
       walk with WINDOW before the read.
     - testbench run lists (unaligned pointer); testbench run checks (swapped beats)
   * - 8
     - Under full load about 50 contexts always wait, so latencies measured there fail their
       limits, and a state read on beat 0 is stale once the node has queued in staging.
     - moderate
     - Latencies are measured one lookup at a time. A queued node reads its state and key as it
       leaves staging.
     - testbench run latency; testbench run workload
   * - 9
     - A one-cycle event on ``clk`` at an even edge is missed by ``ctl_clk``, and a ``ctl_clk``
       strobe is seen in two core cycles.
     - moderate
     - Events cross as two registered copies that every ``ctl_clk`` edge adds. Tower commands
       cross by a four-phase handshake. This replaces the plan's phase register.
     - testbench run registers (counters against the bench's counts); testbench run resets_min
       (a reset in each cycle around a counted event and a tower commit)
   * - 10
     - The outline was sized from placed cell area and gives 48% starting utilization, not 53%.
     - moderate
     - The core is sized from the synthesized cell area and the macro area.
     - floorplan script flow/floorplan.py and scripts/check_floorplan.py (53% at the
       floorplan)
   * - 11
     - The cell estimate counts hold buffers that the early macro clock removes, and sixteen
       windows add only about 1,600 cells.
     - moderate
     - Measured instead. Every setting lies above 50,000 placed cells, so NUM_WINDOWS is 4 and
       the planned size is the measured one, about 64,000 placed cells. Nothing is added to
       reach it.
     - synthesis at 4 to 16 windows (36,202 to 41,166 cells, about 410 a window); placement at
       8 windows (66,528 cells from 37,943)
   * - 12
     - D.fwd[1] = 0 drops the level and reads D again.
     - minor
     - With x's pointers in hand, the walk drops past zero pointers without a read.
     - testbench run lists (hop counts)
   * - 13
     - A busy tag cannot hold ``host_cmd_ready`` low, because ready is registered.
     - minor
     - The command is accepted and held at the head of the command skid, blocking those behind
       it.
     - testbench run tags
   * - 14
     - ASAP7 has no scan flop with an asynchronous reset, so the reset synchronizers cannot be in
       the chains.
     - minor
     - Plain flops outside the chains, bypassed by ``test_mode``. No chain ends on a first
       stage.
     - sign-off crossings check; scripts/check_floorplan.py (no synchronizer in a chain)
   * - 15
     - The walk drops past a pointer equal to the one just refused. A writer inserts a node and
       the walk's first read of it fails its checks. By the re-read of x the node is complete and
       linked, x names it again, and the walk passes over it and ends NOT_FOUND for a key in the
       list.
     - serious
     - The walk drops only past zero pointers and keeps no record of refused pointers.
     - reference model test; testbench run checks (a writer between two reads)
   * - 16
     - The first node of a chain fails its check. Its retry goes through a predecessor that the
       chain does not have, and the walk skips the first key.
     - serious
     - A first read repeats as it is. An equal tower key makes x the head node at that level, so
       a failed step read there has a predecessor.
     - testbench run checks
   * - 17
     - Starts issue reads while nodes wait in staging. With a fabric of 128 buffers the starts
       hold the buffers that the staged nodes need, and both ports stop.
     - serious
     - No start issues a read while a node is in staging or a step read waits. The step
       pipeline model found no deadlock without this rule either.
     - testbench run tags (a fabric of 128 buffers); step pipeline model
   * - 18
     - A tower commit written during a core reset is acknowledged and never reaches the macros.
     - serious
     - Four-phase handshake. The write response waits for the core, which carries the command
       out after its reset.
     - testbench runs ctl_reset and resets_min
   * - 19
     - A node freed and reused while a walk still holds a pointer to it passes every check and
       diverts the walk.
     - moderate
     - None in the design, because a reused node cannot be told from a valid one. The writer
       reuses a node only after it is unlinked, any tower entry naming it is updated and every
       earlier lookup has returned (margam-te integration).
     - reference model test (shows the diversion)
   * - 20
     - The core is 2:1 but the die, the outline the chip receives, is 266.76 x 135.54 um, a ratio
       of 1.968.
     - serious
     - The die is exactly 2:1 on the row and site grid, 268.92 x 134.46 um, and the core inside
       it is 4.32 um wider than twice its height, at 53.00% for the frozen netlist. Pins and
       supply feed points are regenerated by their scripts.
     - scripts/check_floorplan.py (its test fails on the former outline); sign-off goal
       die_area_um2
   * - 21
     - After a core reset with reads outstanding, the last stale transfer of the drain is a
       beat 1 whose bit 64 is flipped to 0. The drain took the pairing from that bit, so the
       first beat 0 after the drain was dropped with it and every later pair was misaligned until
       the next core reset.
     - serious
     - Only a trusted transfer (no error, CRC correct) is placed by its beat number. A trusted
       beat 0 never ends a pair and a trusted beat 1 never begins one. The drain ends with
       RESET_DRAIN and closes a pair still open. The tag of a second transfer is not used to
       find the boundary, because a corrupted tag would then spoil another context's node.
     - testbench runs core_reset (flipped bit at the end and in the middle of the drain, then
       traffic) and checks (misplaced beats); reference model tests
   * - 22
     - The scan shift and four-state checks read the placed netlist, not the final one that is
       handed off.
     - moderate
     - ``make signoff`` runs both on the final netlist, with clock trees, hold buffers and
       repairs.
     - ``make signoff``
   * - 23
     - CI runs no coverage after RTL freeze.
     - minor
     - The CI sign-off step runs coverage with lock, design, bench and mutants.
     - ``make ci``
   * - 24
     - The odd state register file in the band between the staging pairs stands far from the
       step and start logic, and the band crowds the node mux.
     - moderate
     - Both state register files stand in the key column, side by side on the north edge.
     - global route and sign-off of the closing run
   * - 25
     - Documents stated checks as not run that had run, a hand-off view target that did not
       exist, two counts of passed checks for one run, and the macro power as the SRAMs' stated
       powers.
     - minor
     - Statements corrected against the runs that made them.
     - this document set
   * - 26
     - The layout placed 70,027 cells against the plan's 50,000. Timing-driven placement kept
       26,361 buffers, x1 drivers reach the 70 ps limit on about 20 um of wire, and the scan
       enable leaves were a third of the strength their load needs.
     - moderate
     - Placement keeps no buffers of its own, synthesis takes inverters from INVx2 up, the
       density is 0.65, the scan enable tree has BUFx12f leaves of 32 pins under two levels of
       eight, and hold repair after the tree may use the delay cells. 55,672 cells in trial
       layout T7; the aim of 55,000 is missed (README open items).
     - runs area-1 and signoff-3; ``make cells``
   * - 27
     - The worst setup path, ``host_cmd_valid`` into the command skid, carried three hold
       buffers that the command fields needed, on the end that both share.
     - moderate
     - The nets into the skid's data registers are closed to hold repair, which pads each field
       on its own branch.
     - run signoff-3 (path before and after)
   * - 28
     - The stand-alone output constraints were up to 46 ps tighter than the block was signed off
       to, and the port timing models served ``func`` only.
     - serious
     - Each budget is resolved as sign-off's timer reads it, from the reference register's late
       arrival for ``-max`` and early arrival for ``-min``, and each corner has a shift model.
     - ``make handoff-check`` (fails on the release 1.0 files, kept as a test case); run
       handoff-2
   * - 29
     - A repair after timing-driven setup repair can rebuild the whole die for one near miss:
       14,703 buffers for an 18 ps clock gate enable after the tree.
     - moderate
     - The repair after the tree and after global routing keeps to the failing paths' cells.
     - run area-1 (trials T5 and the one before)
   * - 30
     - Case analysis hid ``test_mode``'s inverter, which drove ten gates over 90 um at 176 ps,
       from every repair, and the slew repair after global routing undid hold margin.
     - serious
     - The slew repair frees ``test_mode`` with ``scan_en``, and a hold-only repair follows it.
     - run area-1 (T7); sign-off electrical and slack
   * - 31
     - The shift timing models read back 2.7 ps (SS_aged) and 2.4 ps (SS) below flat timing at
       ``mem_req_ready``'s falling hold check, against a tolerance of 1.5 ps.
     - minor
     - None yet. The router's model writer offsets that table under any constant on a scan
       enable pin, and OpenROAD's writer leaves the derates out of every model. The models err
       on the safe side there, and the miss is listed in the README.
     - ``make handoff-check``; run handoff-2

Read time-out (release 1.2)
===========================

The read time-out of release 1.2 was reviewed in the same way before its design was fixed,
against the requirements and the release 1.1 interface and RTL. Findings R1 to R5 come from that
review, R6 to R9 from a reading of the fixed design and R10 from the ECO runs eco-1 to eco-3.
The first design did not fit the layout (run eco-1), so a sweep that visits one context per step
replaced it, and the sweep was reviewed again against the requirements, margam-te interface, Read
time-outs, and margam-te specification, Read time-out (release 1.2). Findings S1 to S3 come from
that review. Every fix is in those two sections, and rows R1 to R5 give it in the sweep's terms
where the sweep changed it.

R6 is closed by the urgent offer and its bound, R7 and R9 by the fabric contract as now stated,
and R8 by counting only transfers marked beat 0. R10 is closed by laying release 1.2 out anew
through the release 1.1 flow (run release-1.2), and the ECO stays a listed miss. The directed
time-out tests are testbench runs of their own. The sign-off bench takes 12 runs, so its bench
check runs three time-out runs beside the nine release 1.1 runs, and the other time-out runs are
an extra bench of the same top, which its coverage and mutant checks run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Context 17's read is lost. If its TIMEOUT result left as the read timed out and the tag
       were then held until the time-out ended, so that late responses could still be dropped, a
       host that sends tag 17 again at once would wait at the head of the command queue for up
       to a whole sweep (about 73 us at READ_TIMEOUT 65,535), with every command behind it.
       Joining that hold in the response intake to the in-flight check of the host intake would
       also cross the die.
     - serious
     - The time-out ends at the visit after the one that timed the read out, and only then does
       the result leave, so taking it frees the tag as in release 1.1 and the host intake does
       not change.
     - testbench run timeout_reuse
   * - R2
     - Context 9's beat 0 begins a pair, so 9 no longer awaits a read, and its beat 1 is lost as
       the last transfer. Release 1.1 closes a pair only on the next transfer, so the pair stays
       open, staging never empties, and every new start waits until a core reset.
     - serious
     - A pair still open at the second wrap after it began, with a READ_TIMEOUT above 0 in force
       at both wraps and no transfer waiting, is closed alone as a node that fails its checks.
     - testbench run timeout_lost_beat1 (on the straight and the staged route);
       step pipeline time-out model, counterexample step_pipeline_timeout_no_pair_age
   * - R3
     - Context 17's beat 0 leaves the response buffer in cycle c while 17 is in its second sweep.
       The awaited flag clears only at the end of cycle c+1, so a visit to 17 in c+1 times it
       out, and the node then also ends its lookup or issues a read, which gives two results for
       one lookup.
     - serious
     - At a visit a read counts as answered while a transfer with its tag marked beat 0 is taken
       at the port, waits in the response buffer or is the pending clear of its flag, so no visit
       times out a read whose beat 0 is inside the engine. The step pipeline's cycle-level model
       takes the visit as a reader of the awaited state.
     - testbench run timeout_visit (a visit in each cycle around a beat 0 at the port, in the
       buffer and in the pending clear); step pipeline time-out model (``make model``, run
       step_pipeline_timeout)
   * - R4
     - Software writes 0 just before context 17 times out. If 0 stopped the sweep, no visit would
       follow, so 17's time-out would never end, and neither a later write nor a control reset,
       both taking effect at a wrap, could recover it.
     - serious
     - With 0 in force the sweep runs on with steps of one counted cycle and moves no read on,
       but a time-out under way still ends at its context's next visit, and a new value takes
       effect at the next wrap.
     - testbench run timeout_zero (0 written just before a time-out, then the reset value
       written back); counterexample node_read_timeout_zero_stops
   * - R5
     - A read is taken in the counted cycle just before its context's visit, and its beat 0 is
       offered READ_TIMEOUT counted cycles later, with staging busy. The visit that could time
       the read out falls while that beat 0 waits in the response buffer, before its flag clears,
       so a lawful answer is dropped and the host gets TIMEOUT.
     - moderate
     - As for R3, an answer is judged from the port on, and the fabric contract is stated at
       the port.
     - testbench run timeout_contract (beat 0 offered exactly READ_TIMEOUT counted cycles after
       its read, staging busy)
   * - R6
     - The response port takes a transfer in every cycle, as in the workload run, where a round
       trip below about 500 cycles leaves lookups waiting at the port. Nodes then issue their
       step reads in every other cycle, and in each cycle between two issues all three step
       tokens are taken and a straight node waits for its second beat. Context 17's read is
       lost and its time-out ends, but staging finds no cycle in which to take the hand-over, so
       17's TIMEOUT result waits as long as the load lasts, with no bound. A host that sends
       tag 17 again blocks its command queue until the load has drained.
     - moderate
     - Closed by the sweep's hand-over. After 16 cycles of waiting the offer goes ahead of
       nodes on the next free step token, in a cycle in which no straight pair waits for its
       second transfer or in the cycle that pair ends, and ``mem_rsp_ready`` keeps its rule. Under
       a response port busy in every cycle the step takes the offer by the 20th cycle after the
       visit, counting from the 17th only cycles with ``mem_req_ready`` 1. Steps keep their
       throughput, since no read times out in the workload.
     - testbench run timeout_busy_port (a lost read under a response port busy in every cycle,
       its result within the bound, the workload figures unchanged); step pipeline time-out
       model (run step_pipeline_timeout_full_load)
   * - R7
     - The fabric contract bounds beat 0 only, and release 1.1 asks of beat 1 only that it
       follows its beat 0 with no transfer between them. With READ_TIMEOUT 64 and RETRY_LIMIT 1,
       context 5's beat 0 comes within the contract and its beat 1 150 counted cycles later.
       The pair is closed alone by its age, so the lookup
       ends CHECK, and the late beat 1 is then dropped as a pair of its own. With a larger
       RETRY_LIMIT the node is re-read, and the late beat 1 is taken as the re-read's node once
       that read is outstanding, which fails it once more.
     - moderate
     - The fabric contract is extended to beat 1: within READ_TIMEOUT counted cycles of its
       beat 0, and for the beat 1 of a lost beat 0 within READ_TIMEOUT counted cycles of the
       read. The pair age then never closes a pair within the contract.
     - model check node_read_timeout, which holds the fabric to the contract for both beats.
       Its counterexample with beat 1 unbound is given in margam-te protocol models, Read
       time-out findings, but is not kept as a switch of ``make model``
   * - R8
     - In the first design a read counted as answered when any transfer with its tag was at the
       port or in the response buffer, whether or not that transfer began its pair. Context 17's
       read is lost, and at the visit that would time it out the buffer holds beat 1 of context
       40's response with its tag corrupted to 17. 17 is timed out only one sweep later, outside
       the stated bound.
     - minor
     - Only transfers marked beat 0 count at the port and in the buffer, so a corrupted beat 1
       never holds a time-out back. A transfer marked beat 0 that begins no pair delays it by one
       sweep for each visit that sees it, which margam-te interface, Read time-outs, states.
     - testbench run timeout_visit (a corrupted beat 1 carrying the visited tag)
   * - R9
     - A fabric that keeps the contract is to have no read timed out. With READ_TIMEOUT 100 and
       boundaries at counted cycles 0, 100 and 200, context 17's read is taken at 1 and
       software writes 4,096 at 150. The boundary at 200 still runs on 100 and times 17 out,
       although its beat 0 at 250 lies within the 4,096 that READ_TIMEOUT holds by then.
     - minor
     - The contract across a write is the smallest of the value in force when the read is
       taken and the values that READ_TIMEOUT holds from the read until beat 0, 0 setting no
       limit (margam-te interface, Read time-outs, READ_TIMEOUT 0 and writes). The value in force
       counts because a write takes effect only at the next wrap.
     - none yet
   * - R10
     - The ECO places the first design's 5,980 cells and 674 flops on the release 1.1 routed
       database. After repair at global route 29% of the die is over routing capacity and setup
       is -2.15 ns at SS_aged, and the router's own ECO command refuses the change with 30% of
       the die over capacity (3% before). The sweep's ECO, with 2,397 cells and 356 flops, also
       misses its bars at global route after repair. In run eco-2 setup is -1.337 ns at SS_aged
       and 4.0% of the die is over capacity, against release 1.1's 2.3%. Run eco-3 adds a
       timing-driven spread of the new cells and resizing of start cells within their
       footprint, and ends at -2.161 ns and 17.5%.
     - serious
     - The sweep replaced the first design, with one new flag and a few gates per context. After
       its ECO missed as well, release 1.2 was laid out anew through the release 1.1 flow with
       the same floorplan, pins, constraints and scripts. Closed by the new layout. The ECO
       stays a listed miss.
     - runs eco-1 and eco-2 (with eco-3); run release-1.2
   * - S1
     - An offer has waited its time while context 40's beat 0 is in the step on the straight
       route and its beat 1 is still due. Holding ``mem_rsp_ready`` low to force the hand-over
       shuts that beat 1 out, so the pair can neither end on a transfer nor age, and the offer
       may not be taken while the pair is open. Under full load a fabric that accepts a read only
       for a response it has returned then stops its request port as well, so no step token comes
       back and the engine stops.
     - serious
     - ``mem_rsp_ready`` keeps its release 1.1 rule. After 16 cycles of waiting the offer takes
       the next free step token ahead of staged and straight nodes, and its bound is stated in
       cycles in which the request port accepts a read. From release 1.6 an open straight pair no
       longer holds the offer back (M3).
     - testbench run timeout_busy_port; step pipeline time-out model (run
       step_pipeline_timeout_full_load, counterexamples step_pipeline_timeout_no_urgent and
       step_pipeline_timeout_hold_ready)
   * - S2
     - Context 17 has timed out, and context 40's beat 1 is lost as the last transfer while 40's
       pair is open on the straight route. If 17's visit filled the offer and the sweep then
       stopped until the take, the take would wait for 40's pair to end, and that pair could
       close only at a wrap that never comes. Every start and every later time-out would wait
       for a core reset.
     - serious
     - The sweep never stops. A visit that finds the offer full leaves its context timed out
       until its next visit, so the wrap that ages the open pair always comes. From release 1.6
       the take does not wait for the open pair at all (M3).
     - testbench run timeout_pair_wrap (each time-out handed over at its visit while 40's pair is
       open, the pair closed at its second aging wrap); step pipeline time-out model (run
       step_pipeline_timeout, counterexample step_pipeline_timeout_sweep_stops under the rule
       before release 1.6)
   * - S3
     - READ_TIMEOUT is 0. Context 40's pair begins at cycle 0 and its beat 1 comes at cycle 600,
       which release 1.1 accepts. A wrap that aged pairs whatever the value in force would come
       every 256 counted cycles and close the pair at its second wrap, so the node is re-read
       and the late beat 1 then spoils the re-read too.
     - moderate
     - A wrap ages the open pair only while a READ_TIMEOUT above 0 is in force, as visits move
       reads on only then.
     - testbench run timeout_zero_late_beat1

1 GHz grade (release 1.3)
=========================

Release 1.3 keeps release 1.2's function, views, outline, macros, pins and port budgets, and runs
``clk`` at 1.000 ns and ``ctl_clk`` at 2.000 ns. Its plan was reviewed against the requirements
and against release 1.2's specification, interface, integration notes and constraints, for the
same three kinds of failure. Findings G1 to G5 come from that review. G1 and G2 are closed by
keeping every added cycle out of the step token's hold and off the result push, G3 by planning
the grid change from the floorplan on, G4 by timing release 1.2's own layout at the new periods
before the RTL changes, and G5 by giving the integration notes' nanosecond rules for each grade.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A register is added between the node compare and the decision to meet 1.000 ns. The
       TIMEOUT pseudo-node passes through the same stages, so its result enters the result
       queue 6 cycles after the take and 7 after the visit instead of 5 and 6. With no other
       traffic the host then takes it one cycle later than margam-te interface, Read time-outs,
       allows, and the locked testbench fails the run on that cycle.
     - serious
     - No cycle goes between the state and key reads and the window stage's exit, or on the
       result push. The node compare and the CRC decision are closed by restructuring or by LVT
       and SLVT cells, and a hop cycle, if one is needed, goes only on the read branch after the
       window stage. Release 1.3 adds no cycle anywhere: the handshake fix keeps every cycle,
       and the flow's sizing and Vt closed the compare and CRC classes (run trial-1ghz).
     - the 15 time-out runs of the locked testbench (timeout_unanswered to timeout_pair_wrap) on
       the release 1.3 RTL, run release-1.3
   * - G2
     - A node holds its step token from its state and key reads until its decision leaves the
       window stage, 6 cycles, so three tokens carry one hop every two cycles. One more stage in
       that hold makes it 7 cycles, three tokens then allow three reads in 7 cycles, and the
       workload falls to about 429 hops per 1,000 cycles against the 480 required. A count of
       contexts against the round trip does not show this.
     - serious
     - As for G1. A change to the token hold takes ceil(hold / 2) tokens and a new run of the
       step pipeline's cycle-level model.
     - testbench run workload (at least 480) on the release 1.3 RTL, run release-1.3;
       ``make model`` after any change to the step's stages or tokens
   * - G3
     - The drop at 1 GHz was estimated from the logic's power alone. The SRAMs' Liberty power is
       an energy on every clock edge and rises with the clock as well. Of release 1.2's 79.13 mW,
       everything but the stated 32 mW and the 1.39 mW of leakage, 45.74 mW, scales by 1.111,
       which gives about 84.2 mW and a drop near 2.49% against the 2.5% limit before repair adds
       any cell.
     - moderate
     - The grid change is planned at the floorplan from release 1.2's drop map scaled to the
       1 GHz power: more via stacks from the M8 and M9 straps to the register files' M4 rails and
       around the key column first, and closer M8 lanes only if that is not enough, since each
       lane takes two rows. The register files' rails alone took a stack at every strap
       crossing, which brought the drop from 2.49% to 1.90% (run trial-1ghz).
     - sign-off's IR-drop check under both configurations (``signoff/margam_te.toml`` and
       ``signoff/margam_te_1ghz.toml``), run release-1.3
   * - G4
     - The paths failing at 1.000 ns were counted on release 1.1's layout. Release 1.2's worst
       path of +43 ps at 1.111 ns puts it near -68 ps at 1.000 ns, and it adds time-out paths
       that release 1.1 lacks: the answered compare's port term into ``visit_expire_q`` and
       ``shadow_seen_q`` within the 520 ps west budget, the 256-to-1 read into the visited copy,
       and the urgent offer into the step's bypass and read selects.
     - moderate
     - Release 1.2's routed layout is timed at 1.000 and 2.000 ns with the sign-off command's
       own extraction, and each failing class is traced to its cause before the RTL changes.
     - run census-1ghz
   * - G5
     - The integration notes turned a fabric response time into READ_TIMEOUT at 0.9 cycles per
       ns. At 1 GHz such a setting lasts 90% of the time it was worked out for: a 2.56 us
       response with no margin gives 2,304, a sweep of 2.304 us, so a lawful beat 0 at 2.5 us
       can be timed out and its answer dropped. RESET_DRAIN's reset value likewise lasts
       1.024 us, not 1.138 us.
     - moderate
     - The notes give each such rule and its example for both grades, at 0.9 cycles per ns for
       900 MHz and 1.0 for 1 GHz. Registers and reset values do not change.
     - margam-te integration, Clocks and resets and Read time-out; a document rule, with no test

53% outline (release 1.4)
=========================

Release 1.4 is release 1.3 on an outline derived again at 53% starting utilization from its own
synthesized netlist. Its plan was reviewed against the requirements, release 1.3's specification
(outline, macros, pins, power grid, sizes and margins), the floorplan and power grid scripts,
release 1.3's run records and the locked limits. Findings O1 to O4 come from that review. O1 is
closed by rebuilding each earlier release from its own commit, O2 by moving both outline settings
in one commit, O3 by stating the snapped macro rows and their bands, and O4 by writing every
hand-off view again from the new layout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - The locked limits of both grades now take the new outline's die, 37,400 to 38,150 um2, as
       their goal. Releases 1.2 and 1.3 have 36,159 um2, and the lock check compares every
       build with the current lock, so a rebuild of ``5010297`` or ``398d1a9`` against it fails.
       The higher ceiling (38,150 against 36,200 um2) can also be read as a looser target.
     - serious
     - None to the goal. The target is the 53% starting utilization, which releases 1.2 and 1.3
       miss by 2.4 points, and the die goal only follows from it for the netlist that carries
       the read time-out, frozen again at release 1.3's netlist. Each earlier release is rebuilt
       from its own commit, whose limits files hold the outline that it was signed off on
       (margam-te specification, Floorplan, Outline).
     - release 1.4 sign-off under both configurations with the new goal (run signoff-7, the
       lock check and the die goal in both); earlier releases rebuilt from their own commits
       (README, Building and testing)
   * - O2
     - The floorplan script sizes the core from a fixed area, not from the netlist, and CI holds
       the placed die to a fixed size. A change to the area alone gives a die of
       274.86 x 137.43 um, which the floorplan check rejects against the frozen
       268.92 x 134.46 um. With neither changed, the old outline comes back at 55.40%.
     - serious
     - Both settings move together in one commit, from the freeze netlist (19,077.40 um2 and
       274.86 x 137.43 um), and the check fails again outside 53% +/- 1.5 points.
     - floorplan check at ``20023e1`` (run outline-1): passes at 52.98% on the new die, fails on
       the old frozen die 268.92 x 134.46 um and on release 1.3's placed design at 55.40%
   * - O3
     - A north macro is snapped down to a row whose pins fall on the M4 track grid, which recurs
       every 8 rows (2.16 um). At 493 rows the north staging pair and tower 1 therefore move up
       by 2.16 um to y 87.48 um, not by the 2.97 um that the core grew, with a 0.99 um sliver
       above them, and both register files move up by 4.32 um to y 101.52 um. The north inputs
       of the node mux and the state reads then grow by 2.16 and 4.32 um, which the plan had
       counted as unchanged.
     - moderate
     - The specification gives the snapped positions and the bands between the macros, and the
       plan counts about 1 to 2 ps on those paths (estimate).
     - setup by path class against release 1.3 (runs trial-53-1 and trial-53-2): no class in
       the grown bands lies near the limit, the node compare is at +72.6 ps against +71.0 ps
   * - O4
     - The stand-alone constraints resolve each port budget against the reference register's
       clock arrival on the layout, for example ``host_cmd_ready``'s ``-max`` delay as its
       550 ps budget less that register's late arrival (margam-te integration, Constraints). A
       new placement builds a new clock tree, so release 1.3's files would shift every
       chip-level port delay by the change in arrival, the abutted west edge included.
     - moderate
     - Every hand-off view, the stand-alone constraints and the scan-inserted netlist included,
       is written again from the release 1.4 layout, and the integration notes'
       reference-register table is replaced from that hand-off.
     - ``make handoff handoff-check`` on the release 1.4 layout (run handoff-3: every
       reference register moved, read-back passed), again on the release commit (run
       release-1.4)

Spare cells (release 1.5)
=========================

Release 1.5 is release 1.4 with spare cells for metal-only fixes and a metal-only stage. Its plan
was reviewed against the requirements, release 1.4's specification (units, clocks, floorplan,
scan, hold stage), the flow's hooks and settings, the sign-off command's notes on frozen layouts,
ECOs and spares, and the kit's cell tables. Findings P1 to P7 come from that review, and the plan
took each fix before the spare stage was written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Every spare flop was on ``clk``, but the fix that sizes the spares (three sticky flags in
       STATUS) sits in the register unit on ``ctl_clk``. A ``clk`` spare wired in gives a
       register on another clock than the RTL's, and moving its clock pin adds a tree sink that
       neither the clock balance nor the hold stage has seen.
     - serious
     - A spare flop takes the clock of most of its 16 nearest scan flops once placement is
       final, before the tree is built: 18 are on ``ctl_clk``, 83 on ``clk``. The placer puts
       the register unit between the towers, so the ``ctl_clk`` spares stand there.
     - spare report on the final layout, flops by clock and by their neighbours' clock (runs
       trial-spares-4, signoff-8); no fix has used a spare flop yet, since release 1.6 was laid
       out anew
   * - P2
     - The hook after the first global placement stitches the chains. Spares made before it
       would be chained and lose their ties, and spares made after it would be moved by the
       next global placement. Either way the floorplan check fails on scan flops in no chain.
     - serious
     - The clusters are made after the stitch, FIRM at legal sites. The floorplan and scan shift
       checks know the spare names and fail a spare flop whose D, SI or SE is off its tie, or
       that a chain names.
     - floorplan check on the placed design (0 faults, 101 faults with the old script); unit
       tests with SI and SE untied and a chained spare
   * - P3
     - The router's incremental route also moves neighbouring nets and the clock trunks, so a
       metal-only change reroutes more than it touches, and a trial with a few checks would
       not see trunk wire below M5, a clock slew miss or a DRC marker.
     - serious
     - The metal-only stage holds every untouched net as a special net in a scratch session,
       routes the edited nets alone, splices their wiring into a copy of the start and proves
       every other net byte-identical. Faulted trunks get a second held pass on M6 and M7. The
       trial runs the whole sign-off and the own checks.
     - run metal-eco-1; run metal-trial-1 on release 1.5's layout (4 nets rerouted, 62,182
       byte-identical, 0 violations, frozen, slack, electrical, routing and own checks passed;
       its whole sign-off is not yet run)
   * - P4
     - The xp sizes reach 70 ps at SS_aged at 1.7 to 5.2 fF, 6 to 12 um of wire, against 15 to
       20 um to a cluster. They are barred in the flow, and a metal-only change cannot upsize.
     - serious
     - Clusters of NAND2x2, NOR2x1, INVx2, AOI22x1, OAI22x1, XOR2x1 and BUFx4, every site
       within about 12 um of a cluster where fixes are likeliest and about 20 um elsewhere, and
       a fix sized by its nets as well as its gates.
     - spare report (largest distance 10.4, 9.9, 11.1 and 20.4 um by area); the electrical
       check of run metal-trial-1 (17 of 17)
   * - P5
     - At the plan's first count the three dense areas needed about 61 clusters and the rest
       about 36, more than it had.
     - moderate
     - 101 clusters, 1,212 cells and 157.6 um2, with the cost restated.
     - spare report (101 clusters, 18 within 12 um of the register unit with 11 ``ctl_clk``
       flops and 180 gates)
   * - P6
     - A spare flop that a fix uses had no scan rule. A ``clk`` spare cannot join a
       ``ctl_clk`` chain, and an unscanned one breaks the rule that every register but the
       synchronizers is a scan flop.
     - moderate
     - A fix stitches a used spare flop in metal into a chain of its own clock and writes the
       chain list again (margam-te specification, Spare cells).
     - untested: no fix has used a spare flop yet, since release 1.6 was laid out anew
   * - P7
     - CI's equivalence of the placed netlist sees registers with no RTL counterpart.
     - moderate
     - Seen to pass with the spares in before the stage landed, so no spare comes off the
       checker's copy.
     - CI's equivalence step on the spare stage's landing (EQUIVALENT, run trial-spares-1)

Reset entry and time-out take-over (release 1.6)
================================================

Release 1.6 mends three faults found by reading the design of release 1.5 against the
requirements and margam-te interface (M1 to M3). The first mend of M3 was reviewed in the same
way as the plan, by working cases through it cycle by cycle against the requirements, the
interface and the specification, and M4 to M6 come from that review. M4 was shown in simulation
and mended before the layout. The review also worked through, by reading the RTL and without a
fault, a take-over in the cycle after the straight node's reads, a time-out for the straight node's own tag, a take-over with all
three step tokens held, a reset in the take-over cycle and the AXI rules for a valid that falls
in reset.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A command offered from ``clk`` edge 4 of a core reset is taken at edge 4, since
       ``host_cmd_ready`` comes from a flop that clears only there. It is counted in LOOKUPS, the
       command skid is cleared at the same edge, and the lookup gives no result.
     - serious
     - ``host_cmd_ready`` is gated with the host intake's reset copy, as the skids' handshake
       outputs already were, so all four core handshake outputs are 0 from edge 4.
     - testbench runs core_reset_edge, core_reset and resets_min (ports checked closed from edge 4)
   * - M2
     - An AXI read whose ARVALID is first seen at ``ctl_clk`` edge 3 of a control reset gets
       ARREADY at edge 4 and is taken while the register unit is in reset, and never gets RVALID.
       A write first seen at edge 3 is taken in the same way.
     - serious
     - AWREADY, WREADY, ARREADY, BVALID and RVALID are gated with the register unit's reset copy.
     - testbench runs ctl_reset_edge, ctl_reset and resets_min
   * - M3
     - READ_TIMEOUT 0 is in force. Context 142's beat 0 goes straight to the step and its beat 1
       is lost, and the visit to context 125 then ends 125's time-out. The hand-over waits for
       142's pair to end, no wrap ages it under 0, and 125's TIMEOUT result comes only after an
       unrelated lookup's response closes the pair, or never.
     - serious
     - A time-out takes over a straight node that waits for its second transfer: the step takes
       the register with that node's token and the node takes a staging entry, which is free
       because staging is empty while a straight pair is open.
     - testbench run timeout_zero_straight (result 8 cycles after the visit, beat 1 lost or 40
       cycles late); step pipeline time-out model (property "every time-out is handed over",
       counterexample step_pipeline_timeout_zero_straight)
   * - M4
     - With the first mend of M3 the diverted node's staging entry counts at once, and a start
       issues its read only while staging is empty. With READ_TIMEOUT 0 and the node's beat 1
       lost, no start can then issue the read whose response would close the pair, and every new
       lookup waits until READ_TIMEOUT is written or the core resets.
     - serious
     - The entry counts for starts only from the cycle in which its node is written
       (``diverted_q``), so starts go on as beside a straight node.
     - testbench run timeout_divert_start; not in the protocol models (margam-te protocol models)
   * - M5
     - The interface said that every output is driven from a register, and that a time-out waits
       while a straight node waits for its second transfer. Both are false after M1 to M3.
     - minor
     - margam-te interface, Ports and Hand-over to the step, state the reset gate and the
       take-over.
     - reading of the interface
   * - M6
     - A diverted node goes the staged route, so its next read leaves later than on the straight
       route, and its key and state are read twice.
     - minor
     - None needed. It happens only when a time-out meets a late beat 1, and the latency bounds of
       the specification hold without contention.
     - testbench run timeout_zero_straight (the late beat 1 case ends with its correct result)
