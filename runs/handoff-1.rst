==========================================
handoff-1: the hand-off set from signoff-2
==========================================

The hand-off set was built by ``make handoff handoff-check THREADS=4`` in a clean checkout at
``bd45b8a``, from the layout of run signoff-2. That run was a whole ``make signoff`` from a clean
checkout and gave SIGNOFF PASS. Its layout is the one that ``206d414`` builds, because only the
hand-off scripts and documents changed between that commit and ``bd45b8a``. The two targets
took 1 min 37 s together with 4 threads, 61 s for the set and 36 s for the read-back. The manifest
lists 102 files (757 MB) and names the commit without ``-dirty``.

Read-back check
===============

All seven parts of the check passed.

.. code-block:: text

   manifest: 102 files, commit bd45b8a5afc35e1667c3f9ba5489436118dde74d
   gds: top margam_te, 268.920 x 134.460 um, 224 cells of the netlist present; without layout in the kit: fakeram7_64x256, fakeram_256x128, fakeregfile_128x64
   lef: size 268.92 x 134.46 um, 942 signal pins, 942 netlist ports, supply pins VDD, VSS on M9
   link: 70037 instances and 72912 nets against the kit's and the macros' LEF and Liberty
   spef: every net with a load annotated; 291 drivers without a load have no wire
   sdc func SS_aged: read alone on the netlist and SPEF, worst setup 36.058 ps, worst hold 31.881 ps; port slacks alone less with the project's constraints, largest on an input +0.000 ps, on an output -38.922 ps
   sdc func FF: read alone on the netlist and SPEF, worst setup 268.366 ps, worst hold 10.877 ps; port slacks alone less with the project's constraints, largest on an input -0.000 ps, on an output -16.079 ps
   liberty SS_aged: 3728 port slacks against flat timing; model minus flat, largest on an input +1.212 ps (mem_rsp_data[510] late rise, tolerance 4.000), on an output -0.813 ps (host_res_value[15] late fall, tolerance 4.173)
   liberty FF: 3728 port slacks against flat timing; model minus flat, largest on an input +1.058 ps (mem_rsp_data[510] late rise, tolerance 4.017), on an output -0.642 ps (mem_req_addr[15] early rise, tolerance 1.397)
   parts checked: manifest, gds, lef, link, spef, sdc, liberty; failed: none
   HANDOFF CHECK PASSED

The clock-layer report in the set ends with these lines.

.. code-block:: text

   trunk nets 231, leaf nets 394, trunk vias 5550
   trunk wire on M5 and above 6390.68 um, pin access below M5 21.95 um, other wire below M5 0.00 um
   clock_layers: no trunk wire below M5

Timing reports
==============

The reports time the final DEF with the hand-off SPEF and the project's constraints. The
``path delay`` group holds the reset pins' bounded paths.

.. list-table:: Worst slack of each group, ps
   :header-rows: 1

   * - report
     - path delay
     - ``clk``
     - ``ctl_clk``
     - WNS
     - TNS
   * - setup, ``SS_aged``, ``func``
     - 746.21
     - 36.06
     - 198.61
     - 36.058
     - 0.000
   * - setup, ``SS_aged``, ``shift``
     - 9,524.72
     - 5,681.68
     - 5,563.17
     - 5,563.167
     - 0.000
   * - hold, ``SS``, ``func`` and ``shift``
     - none
     - 30.08
     - 43.43
     - 30.077
     - 0.000
   * - hold, ``FF``, ``func`` and ``shift``
     - none
     - 10.88
     - 14.88
     - 10.877
     - 0.000

The func and shift hold reports are the same apart from their title line. The worst hold paths
are scan hops from a flop's QN to the next SI, which the timer checks in func too.

.. list-table:: Worst path of each report
   :header-rows: 1

   * - report
     - startpoint
     - endpoint
     - slack (ps)
   * - setup, ``SS_aged``, ``func``
     - ``host_cmd_valid`` (input, ``clk``)
     - ``u_host.u_command_skid.spare_data_q[132]`` D
     - 36.058
   * - setup, ``SS_aged``, ``shift``
     - ``u_regs.counter_q[1][24]`` (``ctl_clk``)
     - ``scan_out[15]``
     - 5,563.167
   * - hold, ``SS``
     - ``u_step.compared_value_q[31]`` QN
     - ``u_rsp.beat0_q[351]`` SI
     - 30.077
   * - hold, ``FF``
     - ``u_rsp.buffer_q[0][347]`` QN
     - ``u_rsp.beat0_q[86]`` SI
     - 10.877

The worst setup path launches from the reference register's late arrival plus the 550 ps east
budget and crosses 17 cells to the command skid register. Its last three cells are hold buffers,
which add 117 ps.

.. code-block:: text

                     29.125    0.619  311.375 ^ u_rsp.buffer_q[1][341]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             550.000  861.375 ^ input external delay
        1    2.845   21.884    6.282  867.658 ^ host_cmd_valid (in)
        1    3.950   13.246   20.335  887.993 ^ rebuffer27231/Y (BUFx6f_ASAP7_75t_SL)
   ...
        1    0.650   16.014   37.979 1183.260 v _57053_/Y (AO32x1_ASAP7_75t_L)
        1    0.626   11.399   31.900 1215.160 v hold46936/Y (BUFx2_ASAP7_75t_R)
        1    0.691   16.026   41.524 1256.683 v hold46937/Y (BUFx4_ASAP7_75t_R)
        1    0.590   15.763   43.106 1299.789 v hold46938/Y (BUFx4_ASAP7_75t_R)
                     15.763    0.036 1299.825 v u_host.u_command_skid.spare_data_q[132]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   ...
                     24.722    1.679 1386.665 ^ u_host.u_command_skid.spare_data_q[132]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -30.000 1356.665   clock uncertainty
                             -20.781 1335.883   library setup time
                                       36.058   slack (MET)

The shift setup path ends at ``scan_out[15]`` against the 4,000 ps output delay of the scan
ports, with its data at the pin after 653.3 ps. The hold paths are a single hop each.

.. code-block:: text

   hold, SS
                     23.798    2.382  255.560 ^ u_step.compared_value_q[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    0.918   32.953   76.830  332.390 v u_step.compared_value_q[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                     32.953    0.035  332.426 v u_rsp.beat0_q[351]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                     27.644    0.599  299.016 ^ u_rsp.beat0_q[351]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               8.000  307.016   clock uncertainty
                             -12.431  294.586   clock reconvergence pessimism
                               7.763  302.349   library hold time
                                       30.077   slack (MET)

   hold, FF
                     13.736    3.181  156.458 ^ u_rsp.buffer_q[0][347]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.266   16.296   36.627  193.085 v u_rsp.buffer_q[0][347]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                     16.297    0.057  193.142 v u_rsp.beat0_q[86]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                     11.535    1.373  181.407 ^ u_rsp.beat0_q[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               8.000  189.407   clock uncertainty
                             -12.482  176.926   clock reconvergence pessimism
                               5.339  182.265   library hold time
                                       10.877   slack (MET)

Extraction against sign-off's
=============================

To see what the router's extraction costs, the same final DEF was extracted with OpenROAD, with
the same wire rules and via resistances, and timed on the router with the stand-alone ``func``
constraints. The sign-off command's figures for the layout are from signoff-2.

.. list-table::
   :header-rows: 1

   * - figure
     - hand-off SPEF, router
     - OpenROAD's SPEF, router
     - sign-off command
   * - net capacitance, sum over 72,617 nets (pF)
     - 104.45
     - 96.71
     - not read
   * - worst setup, ``SS_aged`` (ps)
     - 36.1
     - 40.9
     - 38.8
   * - worst hold, ``FF`` (ps)
     - 10.9
     - 12.6
     - 12.6

On the hand-off SPEF, OpenROAD's timer reads the timing models to within 0.001 ps of the router,
and its flat port slacks lie up to 19.3 ps above the router's (``host_cmd_key[102]`` early fall
at ``SS_aged``). That port's input buffer drives the A2 and A3 pins of an AO32 cell. These
cross-checks are not part of ``make handoff-check``.

Weak or unchecked
=================

- The hand-off SPEF is the router's extraction, not sign-off's. It carries 8% more net
  capacitance and reads 4.9 ps less setup slack at ``SS_aged`` and 1.7 ps less hold slack at
  ``FF`` than OpenROAD's extraction on the same timer.
- The timing models cover ``func`` only. Shift is timed with the netlist, the SPEF and the
  ``shift`` constraints.
- The three SRAM macros are empty cells in the GDS. Paths through them rest on typical-only views
  and are estimates.
- No chip-level route to the abstract's pins has been tried.
- The stand-alone output constraints are tighter than the project's, which sign-off uses, by up
  to 38.9 ps at ``SS_aged``, 37.0 ps at ``SS``, 22.7 ps at ``TT`` and 16.1 ps at ``FF``. Inputs
  agree to 0.001 ps.
