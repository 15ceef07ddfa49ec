===========
release-1.4
===========

The release run of release 1.4, on one commit. ``3abd552`` is the release commit: it adds
signoff-7's record rows and documents to the layout that signoff-7 signed off, and nothing
else. A clean clone of it, with ``build`` an empty link and an empty ``HOME``, ran the
commands below on that commit alone, with no pull between them (``git status`` clean before and
after). ``make final`` came first, so that the three commands after it read one built layout and
could run side by side: the sign-off from the start, ``make ci`` a minute later, and the
hand-off once CI's foreground steps had ended.

.. code-block:: text

   make final                              301 s
   make signoff SIGNOFF_FLAGS=--release    6,819 s, both configurations and the own checks
   make ci                                 1,733 s, beside the sign-off
   make handoff handoff-check              778 s, beside both

The flow rebuilt signoff-7's layout byte for byte (``final.def`` sha256 ``a8bc2c11``), and every
hand-off file but the GDS, whose header carries the time of writing, equals handoff-3's.

Sign-off
========

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2116 s
   PASS  mutants      2 of 2 items passed, 2561 s
           note: survivor 26 (all): rtl/margam_step.sv:385: u_regs.cfg_retry_limit[0] inverted in 'cfg_retry_limit == 3'd0', in the logic of u_step.retry_limit
   PASS  gatesim      24 of 24 items passed, 3188 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 2926 s      (margam_te)
   PASS  mutants      2 of 2 items passed, 3219 s
           note: survivor 26 (all): rtl/margam_step.sv:385: u_regs.cfg_retry_limit[0] inverted in 'cfg_retry_limit == 3'd0', in the logic of u_step.retry_limit
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the extra bench does not count, so the mutant check judges the main bench
alone: 29 of 30 (96.7%, bar 85%) and 20 of 20 control, with mutant 26 the survivor under both
configurations. Run mutants-1 shows that it changes no output.The own checks passed on
the final netlist after both configurations: scan shift through all 16 chains (1,554 shift
cycles, 9,653 scan flops), four-state after reset on the final and synthesized netlists, SLVT
9.16%.

CI
==

.. code-block:: text

   CI step ci-flow passed, 349 s
   CI step ci-equivalence passed, 19 s
   CI step ci-model passed, 158 s
   CI step ci-function passed, 1686 s
   CI step ci-mutants passed, 1733 s
   5 passed, 0 failed

CI ran beside the sign-off and the hand-off, with the machine's load between 9 and 23, so its
1,733 s is no measure of CI alone; the clean-clone measure is 1,461 s at ``738265a``.

Hand-off
========

.. code-block:: text

   lef: size 274.86 x 137.43 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: none
   HANDOFF CHECK PASSED
