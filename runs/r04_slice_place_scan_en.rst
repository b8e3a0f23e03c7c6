.. ---------------------------------------------------------------------
.. r04_slice_place_scan_en.rst  Slice placement with scan_en on core_clk
.. ---------------------------------------------------------------------

==========================================
r04 Slice Placement, scan_en on core_clk
==========================================

The first detailed placement of ``pge_slice`` with scan flops reported::

    wns max -1102.58
    tns max -2160844.50

The worst path started at ``scan_en`` with the flow SDC's 600 ps input
delay and ran through a tree of ten BUFx24 stages to the SE pins of the
clock gates and scan flops. The flow SDC leaves ``scan_en`` free so that
shift paths get hold repair, but it timed the port against ``core_clk``,
while it only switches in shift mode at 10 ns. The worst register path was
-23 ps (bucket SRAM read, drainer link and line address into the
coalescer's compare register).

Fix: the flow SDC adds ``scan_clk`` on the same port, physically exclusive
with ``core_clk``, and times the test ports against it. Sign-off's own mode
files are unchanged.
