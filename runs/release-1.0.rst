=================================
release-1.0: the release sign-off
=================================

The release run is ``signoff run signoff/margam_te.toml --release`` on the build of run
signoff-2, in its clean checkout moved to ``bd45b8a``. Only hand-off scripts and documents
changed after ``206d414``, so the layout, netlists and views are the ones that signoff-2 built and
judged. The run took 17.5 minutes. With ``--release`` nothing may stay open, and the record check
compares the figures with ``runs/signoff.csv``, which signoff-2 wrote.

.. code-block:: text

   PASS  electrical   17 of 17 items passed, 179 s
   PASS  slack        48 of 48 items passed, 190 s
   PASS  bench        13 of 13 items passed, 608 s
   PASS  coverage     3 of 3 items passed, 764 s
   PASS  drc          3 of 3 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1047 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff-2 passed again, and the record check passed on all 18 figures, so the
release build repeats signoff-2 exactly (setup +0.038777 ns, hold +0.012621 ns, 38,078 cells
after synthesis, power 78.707 mW). The report marks the run as a release with no check left
unrun and no pending entry.

``make handoff handoff-check`` ran on the same build (``runs/handoff-1.rst``).

Notes that the command printed, each a limit of the kit or of a check rather than a miss:

- paths through the fakeram macros rest on typical-only views and are estimates;
- ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins, with the macros as
  black boxes taken as their LEF pins; it has no antenna rules either;
- equivalence compares with ``scan_en`` and ``test_mode`` at 0, and leaves out ``scan_out``;
- the reset crossing in shift mode is listed with a reason and not verified by the command;
- the reset pins are timed by ``set_max_delay`` alone, with no port budget.
