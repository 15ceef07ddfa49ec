===========================================
Reset synchronizers and the crossings check
===========================================

The sign-off crossings check, run on the first synthesized netlist, failed on both reset pins:

.. code-block:: text

   fail reset/rst_n: ... rst_n to core_reset_stage_q: stage 1 of 2 (core_reset_stage_q) must feed one flip-flop

The synchronizer's test-mode bypass was written as a mux. Synthesis built it as a hazard-free
mux (OA222 with the consensus term of the pin and the second stage), so the raw pin still reached
the reset stage in functional mode, whatever the case analysis held ``test_mode`` at.

We wrote the bypass as a kit AND gate of ``test_mode`` and the pin, ORed with the second stage
gated by the inverted ``test_mode``. Under the functional case analysis the AND output is a
constant 0, and the check passed (6 of 6 items) on the netlist synthesized from the changed RTL.
