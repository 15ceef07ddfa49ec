=========
mutants-1
=========

The mutant check of release 1.3 as the release bars judge it, on ``20023e1`` (RTL, testbench,
``design.json`` and bench lists as in ``ef84372``), with 4 threads in all (``-j 4`` alone, or two
runs of ``-j 2``). At a release the extra bench does not count, and the release run of
``ef84372`` kept one survivor under both configurations: mutant 26, 29 of 30 over all modules.
We looked for a run of the locked testbench that catches it and found none, because the mutant
changes no output.

Mutant 26
=========

The report line of the first run below, whose note stands in every other run too::

  PASS  mutants      2 of 2 items passed, 1647 s
          note: survivor 26 (all): rtl/margam_step.sv:385: u_regs.cfg_retry_limit[0] inverted in
          'cfg_retry_limit == 3'd0', in the logic of u_step.retry_limit (Yosys's $logic_not, pin A,
          bit 0 of 3)

The step maps a RETRY_LIMIT of 0 to 1 before its failed-check test. With bit 0 of the limit
inverted at the compare, the test becomes ``cfg_retry_limit == 1``, so the mutant differs from
the design only at a limit of 0, where it keeps 0 instead of 1. The limit feeds one compare,
``retry_next >= retry_limit``, and ``retry_next`` is the retry count plus one, 1 to 8. It is
at least 0 and at least 1 alike, so a failed check ends CHECK or re-reads exactly as in the
design. This holds in every state, reachable or not. The register unit adds a second reason:
it maps a written 0 to 1 as well and resets the limit to 3, so the step never sees a 0 after
a control reset.

No stimulus can therefore tell the mutant apart. We confirmed it on the mutant build of the
check (``build/so/before-1ghz-mutants-main/mutants/bench0``) with ``+signoff_mutant=26``: all
24 runs of the testbench pass, the 12 main runs and the 12 time-out runs of the extra bench.
The checks run covers RETRY_LIMIT 3, 1, 0 and 7 on a node whose reads always fail, and the
register run writes and reads back the limit. The same build fails the register run with mutant
0 and passes the checks run with no mutant, so the plusarg takes effect.

The command drops a mutant that it proves equivalent, but its proof of mutant 26 stops at a
CPU limit of 20 s on this design. A trial with ``patience = 3`` in a configuration of our own
left that limit as it was, and 26 stayed a survivor. The survivor stays listed here. It does not
break a bar, since 29 of 30 is 96.7% against 85%.

Runs
====

The command refuses ``--release`` with ``--only`` ("a release runs every check: drop --only").
Its function help says that the extra bench counts for coverage and mutants but not at a
release, and an ``--only mutants`` run prints the main bench's own figure as a note. The runs
with the main bench alone used a configuration in ``build/so`` that includes the locked limits
and ``signoff/margam_te_common.toml`` without its ``[[extra_bench]]`` table.

.. list-table::
   :header-rows: 1

   * - configuration
     - benches
     - all
     - control
     - time
   * - 1 GHz grade
     - main bench
     - 29 of 30, survivor 26, 1 proved equivalent
     - 20 of 20, 1 proved equivalent
     - 27.5 min
   * - mission
     - main bench
     - 29 of 30, survivor 26, 1 proved equivalent
     - 20 of 20, 1 proved equivalent
     - 28.0 min
   * - 1 GHz grade
     - main and extra bench
     - 29 of 30, survivor 26, 1 proved equivalent
     - 20 of 20, 1 proved equivalent
     - 53.7 min
   * - mission
     - main and extra bench
     - 29 of 30, survivor 26, 1 proved equivalent
     - 20 of 20, 1 proved equivalent
     - 53.9 min

Both configurations drew the same 50 mutants, since their function parts are one file, and the
verdicts agree in every run. The one difference is mutant 105 (the result reset stuck at 1),
which hung in ``timeout_all`` in three runs and failed it in the other two, the patience trial
and the mission's run with both benches. Both count as caught. The runs with both
benches print the release figure as well::

  note: all: 96.7% by the design's own bench alone, which is what binds at a release
  note: control: 100.0% by the design's own bench alone, which is what binds at a release

Signoff-6 counted two mutants of the all draw as proved equivalent, and this draw has only
mutant 21 proved, so its proof of mutant 26 most likely ended within the limit there. The
verdict on 26 thus rests on the proof alone, with or without the extra bench. The main run list
and the simulator target's list stay as they were.

Not run: a whole ``--release`` run. Runs of ``--only lock,design,bench,coverage`` under both
configurations passed lock and design and were stopped while the bench was still compiling, so
bench and coverage are unjudged on this commit. The 12 main runs on the mutant build, three at a
time, took 30.4 s together (tags 6.5 s the longest), against the 40 s of the function help.
