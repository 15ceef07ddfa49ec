=================================================
release-1.1: the release sign-off of area recovery
=================================================

We ran the README's commands as a new user would, in a clean clone of ``dd1f91f`` with ``build/``
an empty link to a folder under ``/var/cache`` and nothing else prepared, on 8 threads. The
layout is signoff-3's, since nothing that builds it changed after ``b63ff9f``.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make ci``
     - 3 passed, 0 failed
     - 599 s
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 checks passed, record 18 of 18; own checks passed
     - 1,322 s
   * - ``make handoff handoff-check``
     - HANDOFF CHECK FAILED, two of 64 model read-backs (run handoff-2)
     - 569 s
   * - ``make picture``
     - ``doc/layout.png`` unchanged, byte for byte
     - 8 s

``make signoff`` rebuilt the clock tree, routing and GDS in 1 min 43 s on top of the placement
that ``make ci`` had left, the sign-off command took 13 min 50 s, and the own checks 6 min 29 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  gatesim      18 of 18 items passed, 739 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 815 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN CHECK PASS
   X CHECK PASS
   X CHECK PASS
   VT CHECK PASS

Nothing was pending. The record check found all 18 figures equal to signoff-3's in
``runs/signoff.csv`` (setup 0.044819 ns, hold 0.012955 ns, power 78.278 mW, cell area 8,559.1
um2), so the layout came out the same and no new ``--record`` run was needed. The hand-off
check's summary:

.. code-block:: text

   FAULT liberty: SS_aged shift mem_req_ready early fall: model slack 126.098, flat 128.835 ps, -2.737 against a tolerance of 1.455
   FAULT liberty: SS shift mem_req_ready early fall: model slack 118.531, flat 120.948 ps, -2.417 against a tolerance of 1.455
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: liberty
   HANDOFF CHECK FAILED

The cause lies in the router's model writer, and OpenROAD's writer, tried in its place, fails
all eight models because it leaves the derates out (run handoff-2). The commands ran as the
README writes them, and nothing in the README or the Makefile had to change for a new user.
``make handoff-check`` exits with an error on the two listed misses, as it should.

An earlier release run, ``signoff run signoff/margam_te.toml --release`` on the build of
signoff-3 at ``7fc97ee``, had given the same verdict in 16 minutes.

The new rule class
==================

signoff-3's DRC markers fall in 16 rule classes that a stock block also breaks, against 15 in
signoff-2, and this run gives the same 66,666 markers in 16 classes. The new class is V1.S.4, the
corner-to-corner spacing of 27 nm between two V1 cuts of which one has a 5 nm M2 end cap and the
other has none. It has 4 markers.

Each marker lies between two V1 cuts of the cell layout of one of the four ``DFFHQNx1`` flops of
the reset synchronizers (``u_core_reset_sync`` and ``u_ctl_reset_sync``, both stages), at x 216.6
to 219.1 um and y 122.4 to 123.5 um, east of the die's centre. These are the design's only
``DFFHQNx1`` cells, since the synchronizers stay out of the scan chains. No wire or via of the
router takes part. The deck that the sign-off command wrote, run by KLayout on a layout that holds
one ``DFFHQNx1`` alone in each of four orientations, gives one V1.S.4 marker in each, and on
``SDFHx1`` it gives none.

No change of the recovery brought the rule in. The same deck on a clip of the signoff-2 layout
around its four synchronizer flops (x 207.5 to 220 um, y 129.5 to 133 um, GDS rebuilt at
``1d889f5``, whose sign-off gave the same 53,800 markers in 15 classes) gives the same four
markers. The command runs the deck on 76 of the die's 378 windows. In signoff-3 the four flops lie
inside one sampled window. In signoff-2 only one sampled window reached one of them, at the
window's edge, and the command's marker list holds none. The recovery's placement (density 0.65,
no repair buffers kept) moved the synchronizers about 8 um south, into a sampled window.
