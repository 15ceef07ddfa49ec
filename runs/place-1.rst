========================================
place-1: the node mux after legalization
========================================

The first placement of the full netlist (8 windows, 37,943 cells after synthesis) met timing
after global placement and missed it after detailed placement:

.. code-block:: text

   global placement:   66997 cells, WNS 0.0000 ns, TNS 0.0000 ns at SS_aged
   detailed placement: 68687 cells, WNS -0.1393 ns, TNS -0.6184 ns at SS_aged

The failing paths all ran from the staged-node select registers in the step unit to the compared
pointer registers. The select fans out over three buffer levels (added for the 70 ps transition
limit), then the OR tree of the 1,024-bit node mux, the pointer select and an AO221 chain. The
buffers that the slew repair placed before legalization moved when the cells were legalized, and
nothing repaired setup after that.

We added a setup repair after legalization (``flow/repair_place.tcl``), followed by a second
legalization. The next run (place-2) met timing with the same netlist.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ns)
     - TNS (ns)
   * - place-1
     - 68,687
     - -0.139
     - -0.618
   * - place-2
     - 66,528
     - 0.000 (worst +0.054)
     - 0.000

Not checked in these runs: hold, routing, the clock tree.
