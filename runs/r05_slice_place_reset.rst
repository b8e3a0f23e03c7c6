.. ---------------------------------------------------------------------
.. r05_slice_place_reset.rst  Slice placement, reset bypass path
.. ---------------------------------------------------------------------

==========================================
r05 Slice Placement, Reset Bypass Path
==========================================

With the test ports on ``scan_clk`` (r04), detailed placement reported::

    wns max -79.06
    tns max -7231.24
    Design area 8964 um^2 71% utilization.

The worst path ran from the ``rst_n`` port (600 ps budget) through the
slice's test-mode reset bypass (``test_mode ? rst_n : rst_n_q``) to every
flop with a reset, up to a fanout of 25 after two buffers. The bypass is
live in the flow, where ``test_mode`` is free. It served no purpose, since
the slice's reset register is itself a scan flop that the tester loads
through the chain.

Fix: the bypass was removed, so the port reaches only the reset register.
The placer also estimated routing overflow in 28.8% of its tiles::

    [INFO GPL-0042] Number of overflowed tiles: 11522 (28.80%)

and the floorplan check measured 65.3% utilization of the free area against
the 54% target, so the slice outline must grow with the 33,196-cell netlist
at ``WAIT_DEPTH`` 96.
