=====================================
place-3: window count and design size
=====================================

The plan expected about 20,000 logic cells and 7,000 flops at the first synthesis and 30,000 to
40,000 placed cells, and said to set ``NUM_WINDOWS`` between 4 and 16 to come nearest 50,000
placed cells. Synthesis at the aged slow corner gave:

.. list-table::
   :header-rows: 1

   * - NUM_WINDOWS
     - cells after synthesis
     - registers
   * - 4
     - 36,202
     - 9,260
   * - 8
     - 37,930
     - 9,592
   * - 12
     - 39,439
     - 9,924
   * - 16
     - 41,166
     - 10,256

A window costs about 410 cells, twice the plan's figure. place-2 grew the 8-window netlist from
37,943 to 66,528 cells (75%), about 15,000 of them buffers and 11,000 inverters for the 70 ps
transition limit, plus 544 buffers of the scan-enable tree. Every setting therefore places above
50,000, and 4 windows comes nearest. We set ``NUM_WINDOWS`` to 4 and took the measured count as
the planned size. Nothing was added to reach a size.

.. code-block:: text

   synthesis:          36484 cells, 9302 registers, worst slack 42.0 ps (estimate)
   global placement:   63891 cells, 8393.6 um2, WNS 0.0000 ns (worst slack 0.0726)
   detailed placement: 64645 cells, 8495.6 um2, WNS 0.0000 ns (worst slack 0.0551)
   utilization at the floorplan 52.96%, core 262.44 x 131.22 um, die 266.76 x 135.54 um

The worst paths after detailed placement are the node mux into the compared pointer
(``u_step.compared_pointer_q``, +55 ps) and the tower compare (``u_tower.slots_below_q``, +61 ps).
They are logic-deep rather than long. Not checked: hold, routing, the clock tree, drop.
