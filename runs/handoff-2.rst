=====================================================
handoff-2: the release 1.1 hand-off and model writers
=====================================================

The hand-off set was built by ``make handoff handoff-check`` in a clean clone of ``dd1f91f``, right
after ``make ci`` and ``make signoff SIGNOFF_FLAGS=--release`` had rebuilt the layout there (run
release-1.1). The two targets took 569 s together on 8 threads. The manifest lists 110 files
(756 MB) and names the commit. The layout is signoff-3's, and the final DEF, the SPEF, every
constraint file and every model came out byte for byte equal to the hand-off made earlier on
signoff-3's build.

Read-back
=========

Six of the seven parts passed. Every port of every mode and corner matched sign-off's reading of
the project's constraints within 0.002 ps. The model part failed on two of 64 read-backs.

.. code-block:: text

   manifest: 110 files, commit dd1f91fd1e9ea506c893e4019afa2ab623bdbb9a
   gds: top margam_te, 268.920 x 134.460 um, 243 cells of the netlist present; without layout in the kit: fakeram7_64x256, fakeram_256x128, fakeregfile_128x64
   lef: size 268.92 x 134.46 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   link: 55682 instances and 58531 nets against the kit's and the macros' LEF and Liberty
   spef: every net with a load annotated; 268 drivers without a load have no wire
   FAULT liberty: SS_aged shift mem_req_ready early fall: model slack 126.098, flat 128.835 ps, -2.737 against a tolerance of 1.455
   FAULT liberty: SS shift mem_req_ready early fall: model slack 118.531, flat 120.948 ps, -2.417 against a tolerance of 1.455
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: liberty
   HANDOFF CHECK FAILED

.. list-table:: Models against flat timing, model less flat slack, ps (3,728 port slacks each)
   :header-rows: 1

   * - corner
     - mode
     - router, largest on an input
     - router, largest on an output
     - router, least margin
     - OpenROAD trial, range
   * - SS_aged
     - func
     - +1.28
     - -0.83
     - 0.99
     - +0.32 to +88.34
   * - SS_aged
     - shift
     - -2.74 (``mem_req_ready``)
     - -0.83
     - **-1.28**
     - +0.39 to +88.34
   * - SS
     - func
     - +1.31
     - -0.79
     - 1.00
     - +0.30 to +83.22
   * - SS
     - shift
     - -2.42 (``mem_req_ready``)
     - -0.79
     - **-0.96**
     - +0.35 to +83.22
   * - TT
     - func
     - +1.39
     - -0.63
     - 1.01
     - +0.36 to +58.13
   * - TT
     - shift
     - +1.39
     - -0.63
     - 0.83 (``mem_req_ready``)
     - +0.37 to +58.13
   * - FF
     - func
     - +1.14
     - -0.62
     - 1.03
     - +0.36 to +45.52
   * - FF
     - shift
     - +1.14
     - -0.62
     - 0.78 (``mem_req_ready``)
     - +0.36 to +45.52

Cause of the two misses
=======================

Flat timing takes the same path from ``mem_req_ready`` in both modes, through ``_68823_`` (AO221,
A2 and B1 on one net) into ``u_rsp.shadow_seen_q[1]``, whose library hold there is 8.95 ps at SS.
That is the value of the scan flop's unconditional D hold arc, which stays enabled whatever
``scan_en`` holds. The shift model's falling hold table for the port lies 2.41 ps above the func
one in every entry at SS (0.6 to 0.7 ps at TT and FF), and no arc of the cell accounts for it.
Two more model sessions at SS isolate the cause in the router's model writer:

.. list-table:: Falling hold table of ``mem_req_ready``, first entry, SS, ps
   :header-rows: 1

   * - constraints
     - entry
   * - func
     - 117.93
   * - func and ``set_case_analysis 1`` on the SE pin of ``request_reset_q$_DFF_P_`` alone
     - 120.34
   * - shift
     - 120.34
   * - shift without the constant on ``scan_en``
     - 117.93
   * - shift with ``set_logic_one`` in place of the case analysis
     - 120.34

Flat timing of the path does not change with the one-pin constant. The tolerance and the shift
mode's constant stay as they are, so the two read-backs stay failing, and the README lists them.
The shift models err on the safe side there.

OpenROAD's model writer
=======================

``make handoff-check MODEL_WRITER=openroad HANDOFF=build/handoff_openroad
HANDOFF_WORK=build/handoff_openroad_work`` on the same build wrote every model with OpenROAD's
``write_timing_model`` and read it back with the check unchanged. It took 695 s and failed all
eight models (26,864 faults). OpenROAD's shift and func arcs at ``mem_req_ready`` are equal, so
it does not share the router's fault. But it leaves the constraints' timing derates out of the
model: the func model at SS_aged, written again from constraints without the
``set_timing_derate`` lines, is the same file byte for byte. Read back under the derates, every
model is optimistic, and most of all at the early outputs (``host_res_valid``, up to 88 ps). In
shift it also gives no check at five scan inputs and no arc at six scan outputs that flat timing
constrains (44 port sides).

The router therefore still writes every model. OpenROAD's writer could serve only with the
derates carried by other means, which the check would then have to accept, and that was not
tried.
