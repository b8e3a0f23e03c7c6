.. ---------------------------------------------------------------------
.. r01_first_synthesis.rst  First synthesis of the slice
.. ---------------------------------------------------------------------

=====================================
r01 First Synthesis of the Slice
=====================================

The first synthesis of ``pge_slice`` ran through the flow's own Yosys step
(hierarchical, LVT and RVT, SS Liberty) with ``WAIT_DEPTH`` at the planned
64. The synthesis statistics ended with::

    29861 8.01E+03 cells
    Chip area for top module '\pge_slice': 8010.143920

That is 25% over the estimate of 24,000 instances. A plain flat Yosys run of
the same RTL gave 21,552 cells, so about 8,000 of the difference is the
flow's delay-oriented mapping and kept hierarchy, and about 5,000 are the
inverters that the only scan-capable flop (QN output) brings. By unit the
coalescer (5,600) and the waiting-pair queue (5,400) dominate, and each
queue entry adds 90 to 110 cells.

No depth between 32 and 96 brings the flow's count to 24,000 (32 gives about
27,000). The depth was therefore chosen from the rate (r02), and the count
stays well under the specification's ceiling of 48,000.
