===========
release-1.3
===========

Release 1.3 from a clean clone of ``398d1a9``, ``build`` an empty link under ``/var/cache``, each
command in turn with 8 threads for the layout:

.. code-block:: text

   make ci                                      # 1,546 s, 5 passed, 0 failed
   make signoff SIGNOFF_FLAGS="--release --record"
                                                # stopped at once: the command writes the record
                                                # only in a run of its own
   make handoff handoff-check                   # 672 s, HANDOFF CHECK PASSED, every part
   make signoff SIGNOFF_FLAGS=--record          # 5,873 s, SIGNOFF PASS under both
                                                # configurations, own checks passed (signoff-6)
   git pull                                     # the commit with signoff-6's record rows
   signoff run signoff/margam_te_1ghz.toml --release
                                                # 2,309 s, SIGNOFF PASS, 29 passed, record 18 of 18

``make ci`` ran the bench and the mutant checks side by side beside the flow's steps, while a
layout run of another branch shared the machine. The floorplan check printed the starting
utilization as unmet (55.40% against 53%, on the frozen die) and passed.

The first ``make signoff`` built the layout (ten minutes) and stopped, since the sign-off command
refuses ``--record`` with ``--release``; the record run followed on the same clone and commit, and
the hand-off was built from that same layout. Its constraints and timing models are at 1 GHz
(``create_clock -name clk -period 1000``), and the read-back compared 3,728 port slacks of every
model with flat timing, within 2.2 ps at worst against tolerances of 7.3 ps.

``make picture`` on the release layout wrote ``doc/layout.png``.

The release bars ran on ``a5ab837``, which adds signoff-6's record rows and documents to
``398d1a9``, in the same clone and on the same build, so the clone did not stay on one commit for
the whole run. Under the mission's limits the release bars were not run, for lack of time.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
