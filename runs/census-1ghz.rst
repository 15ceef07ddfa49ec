============
census-1ghz
============

Release 1.2's routed layout timed at the 1 GHz grade's periods (``clk`` 1.000 ns, ``ctl_clk``
2.000 ns) before any change for the grade, with the sign-off command's own extraction and timer
(``signoff run ... --only slack`` on the 1 GHz limits, constraints as committed in ``cc8766d``).
The layout is the one that ``make final`` builds on the merged main line at ``79b3fc7``: its
netlist and ``final.def`` are byte for byte those of the release-1.2 run (sha256 ``d11b65a1`` and
``ab4a2be2``), so the census was taken on that run's build. ``scripts/slack_census.py`` sorts the
failing endpoints of the timer's table into classes by endpoint and start point.

.. code-block:: text

   figures: setup_slack_func_SS_aged_ns=-0.067606 hold_slack_func_SS_aged_ns=0.030557
            setup_slack_func_SS_ns=-0.043018 setup_slack_func_TT_ns=0.0834 hold_slack_func_FF_ns=0.007498
   SIGNOFF FAIL census (not signed off): 0 passed; failed: slack

115 endpoints fail at ``SS_aged``, TNS -2.277 ns, all on ``clk``. The worst ``ctl_clk`` path
keeps +92 ps, and shift mode +5.70 ns. Hold does not move with the period (+7.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - cause
   * - command skid data
     - 62
     - -67.6
     - ``host_cmd_valid`` reaches the load enables of the skid's data flops through seven
       gates and ten buffers, 406 ps of the 420 ps that the east budget leaves
   * - counter events
     - 1
     - -58.1
     - ``read_pointer_q`` fans out through 7 buffers to the 522-bit head select, then the CRC
       XOR tree, the trusted decision and the event count
   * - response intake
     - 8
     - -32.3
     - the same read pointer path into the beat 0 clock gate's enable (whose clock is 120 ps
       ahead of the flops'), ``buffer_ready``, ``buffer_count``, the visit flags and ``lone``
   * - key SRAM address
     - 4
     - -31.7
     - staging's read pointer through nine levels of the address select
   * - request unit status
     - 8
     - -27.3
     - ``decided_select_q`` through four buffers and a 17-level AO/OA chain of the status select
   * - node compare
     - 13
     - -26.1
     - ``select_staged_q`` fans out through five buffers, then OR4 and OR5 chains
   * - request skid data
     - 15
     - -24.7
     - ``mem_req_ready`` into the skid's data enables
   * - response buffer data
     - 1
     - -24.4
     - ``mem_rsp_valid`` through one AND and nine slew buffers to the 1,044 data enables, then a
       hold buffer
   * - result skid data
     - 1
     - -15.8
     - ``host_res_ready`` into the skid's data enables
   * - tower slot compare
     - 2
     - -11.7
     - the slot compare's depth

Two thirds of the failing endpoints are a port handshake steering wide data enables, as the plan
expected from release 1.1's census, and the time-out's own paths (the answered compare into the
visit flags, the 256-to-1 read) stay above -23 ps. Every path loses 35 to 45 ps between the late
launch and the early capture of a 290 ps clock tree, less the common-path credit. Port paths get
no credit, since their launch is the reference register's late latency.

The handshake classes are mended in the RTL first (``07e06b5``): a skid's spare entry loads
whenever it is empty and its output entry whenever it is free, and a response buffer entry
whenever the buffer is ready, so that the valid flags, not the enables, say whether the data
counts. The internal classes are left to the flow's repair at the new period, and restructured
only where that fails (run trial-1ghz-1).
