=================================================
release-1.1: the release sign-off of area recovery
=================================================

``signoff run signoff/margam_te.toml --release`` ran on the build of signoff-3 (clean checkout
brought to ``7fc97ee``, whose ``runs/signoff.csv`` holds signoff-3's figures; the layout is that of
``b63ff9f``). It took 16 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 948 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS margam_te: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending and the lock check passed. The record check found all 18 figures equal to
signoff-3's.

On the same build ``make handoff handoff-check`` failed two items of 64 model read-backs: the
shift models at SS_aged and SS give 2.7 and 2.4 ps less slack than flat timing at
``mem_req_ready``'s falling hold check, against a tolerance of 1.455 ps.

.. code-block:: text

   FAULT liberty: SS_aged shift mem_req_ready early fall: model slack 126.098, flat 128.835 ps, -2.737 against a tolerance of 1.455
   FAULT liberty: SS shift mem_req_ready early fall: model slack 118.531, flat 120.948 ps, -2.417 against a tolerance of 1.455
   HANDOFF CHECK FAILED

Every port of every mode and corner matched sign-off's reading of the project's constraints within
0.002 ps, and every func model passed with at least 0.99 ps to spare. In this layout the port net
of ``mem_req_ready`` runs through two repeaters before its port buffer, but flat timing takes the
same path in both modes, through ``_68823_`` (AO221, A2 and B1 on one net) into
``u_rsp.shadow_seen_q[1]``. The shift model's whole falling hold table for the port lies 2.42 ps
(SS) above the func one, and 0.63 to 0.73 ps at TT and FF, where it passes. Dropping the
constant on ``scan_en`` makes the table equal func's; keeping only the constant on
``request_reset_q``'s scan enable pin reproduces the offset in func, while flat timing of the path
does not change. The offset therefore comes from the router's model writer under that constant.
No workaround was applied, and release 1.1 is not complete at this commit.
