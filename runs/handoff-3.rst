=========
handoff-3
=========

The hand-off set of the release 1.4 layout (trial-53-2), written and read back with ``make
handoff handoff-check`` at ``2bf24a4`` in 656 s on 8 threads. Every view is new: the GDS, the
abstract with the new outline, pins and supply pins, the scan-inserted netlist and its chain
description, the SPEF, and for each corner and mode the stand-alone constraints and the timing
model, each written in a session of its own. The read-back passed every part:

.. code-block:: text

   gds: top margam_te, 274.860 x 137.430 um, 253 cells of the netlist present; without layout in the kit: fakeram7_64x256, fakeram_256x128, fakeregfile_128x64
   lef: size 274.86 x 137.43 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   link: 59870 instances and 62688 nets against the kit's and the macros' LEF and Liberty
   spef: every net with a load annotated; 245 drivers without a load have no wire
   sdc func SS_aged: read alone on the netlist and SPEF, worst setup 57.651 ps, worst hold 36.379 ps; counts from clk u_step.compared_pointer_q[34]$_DFFE_PP_/CLK, 313.787 late, 269.232 early
   liberty func FF: 3728 port slacks against flat timing; model minus flat, largest on an input +1.504 ps (s_axil_wdata[3] late rise, tolerance 6.587), on an output -0.577 ps (mem_req_addr[31] early rise, tolerance 3.556); least margin 1.015 ps
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: none
   HANDOFF CHECK PASSED

The new tree moved every reference register (margam-te integration, Constraints). At
``SS_aged`` in ``func`` the budgets now count from ``u_step.compared_pointer_q[34]`` (313.8 ps
late, 269.2 ps early) in place of release 1.3's ``u_result.queue[2][13]``, so ``host_cmd_ready``
takes -max 236.213 ps and -min -269.232 ps in the stand-alone constraints. The shift models of
``mem_req_ready``, which failed their read-back on release 1.1's layout, read back within their
tolerance on this one as on releases 1.2 and 1.3.

Not examined: on OpenROAD the clock ports read a negative worst slack in ``shift`` at every
corner (``clk`` late rise -176.8 ps at ``SS_aged``), where the router reads +5,647 ps at the same
port. The read-back compares the stand-alone constraints with the project's on one timer, and
those agree, so it passes; the cause of the clock ports' figure was not traced.
