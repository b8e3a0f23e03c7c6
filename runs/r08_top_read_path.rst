.. ---------------------------------------------------------------------
.. r08_top_read_path.rst  Top read path and the first slice clock tree
.. ---------------------------------------------------------------------

==================================================
r08 Top Read Path and the First Slice Clock Tree
==================================================

The reorder window's valid bits were first fetched a row ahead in two
registered stages (section 4.2 of the specification), which removed the
2,048-bit look-up from the read decision's cycle. Placement of the top at
the slow corner with ideal clocks then reported::

    wns max -593.74
    tns max -200465.50

Failing endpoints by unit, from a session on the placed database:

=====================  =========  ============
unit                   endpoints  worst (ps)
=====================  =========  ============
output stage           232        -594
scatter crossbar       408        -468
reorder window         75         -457
distributor            103        -123
=====================  =========  ============

The worst path starts at ``payload_ready`` (450 ps of input delay) and
crosses 150 um from the east edge to the output queue, which the placer had
put at the south end of the spine beside the bank read. The crossbar and
reorder window paths start at the output stage's read pointer, pass the
row registers of the valid bits, which lay at the west end of the channel
(x about 10 um), return to the read decision and go on through the write
hold into the crossbar's FIFO counters. A picture of the placement with
cells coloured by unit showed the reorder window's 11,000 cells spread over
the whole channel and the distributor's region holding the middle of the
spine between the bank columns.

Fix, in the RTL: the banks are read from registers one cycle after the read
decision, so the write hold depends on registers only, and the read word
goes straight from the bank multiplexer to a four-word queue that drives
the payload port. ``payload_ready`` then reaches only that queue and the
in-flight count. Bench 12 of 12, sustained rate 1.9684.

The slice ran through its clock tree in the same run. The tree builder
stopped on the second clock of ``clk`` (``CTS-0114 Clock scan_clk overlaps a
previous clock``), so scan_clk is removed before the tree and comes back
when the constraints are read again after it. That second read then stopped
on ``test_mode already has an input delay with a reference pin``, because
the port file and the flow's file both set the test ports, so the flow's
file now names the clock for the port file to use. After the tree and
repair: setup +0.2 ps, hold +9.4 ps at the flow's view, with 5,666 hold
buffers on 3,468 endpoints (port registers and the SRAM inputs). The global
route ended with 10 tracks of overflow on M4 and M5 after 30 iterations, at
a grid cell that the keep-out's routing blockage covers in part, with 47%
usage over the slice.
