.. ---------------------------------------------------------------------
.. r06_slice_place_coalescer.rst  Slice placement without the reset bypass
.. ---------------------------------------------------------------------

=============================================
r06 Slice Placement Without the Reset Bypass
=============================================

With the slice's test-mode reset bypass removed (r05), detailed placement of
``pge_slice`` at the slow corner reported::

    wns max -53.75
    tns max -2741.26
    [INFO GPL-0042] Number of overflowed tiles: 12059 (30.14%)

The worst path now runs from the coalescer's compare register
(``u_coalescer/compare_line``) through the 32-tag compare and the stall
decision into the skid buffer's count (``u_skid/count``). That is the
one-cycle compare and merge decision that the specification names as the
slice's critical path, and it misses the placement goal of -50 ps by 4 ps.
The reset paths are gone from the list.

The floorplan check on this placement gives the same utilization as r05::

    check_floorplan: FAIL utilization: 65.5% (4537 um2 of cells on 6931 um2 of rows outside macros, halos and the keep-out), target 54% within 3 points

Open: the outline must grow by about 1,500 um2 of free rows to reach 54%,
which also moves the die and the keep-out, and the placer's congestion
estimate (30% of tiles) must be read against a global route before the
slice goes further. The compare path needs either a lighter stall term (the
stall only for a pair that needs a free slot or a queue entry, as the
protocol model settled) or repair with SLVT.
