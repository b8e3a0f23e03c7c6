.. ---------------------------------------------------------------------
.. r03_top_flops.rst  Top flops against the scan chain capacity
.. ---------------------------------------------------------------------

=========================================
r03 Top Flops Against the Chain Capacity
=========================================

The first full top RTL synthesized to 7,917 flops and 28,993 cells (buffers,
ties and macros aside), against the plan's 4,300 flops. The scan stitch
stopped, since eight chains of at most 800 flops hold 6,400. The crossbar
queues alone held 2,840 flops (8 lanes x 8 entries x 43 bits + pointers),
which the plan's estimate had left out.

The fix kept every function: four-entry queues with four credits per lane,
one broadcast pair and close bus to the four slices with a valid of their
own, the north slices fed from the north-edge response register with one
repeater for the south row, a three-word output queue and smaller arbiters.
The same synthesis then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flops
     - 7,917
     - 6,085
   * - cells (buffers, ties, macros aside)
     - 28,993
     - 24,731
   * - workload rate
     - 1.9665
     - 1.9687

With four credits a lane carries at most four payloads in its six-cycle
credit loop (0.67 per cycle, 1.33 per slice), which is well above a slice's
mean share of 0.5, and the rate moved by less than 0.001.
