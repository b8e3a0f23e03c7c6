.. ---------------------------------------------------------------------
.. r02_queue_depth.rst  Waiting-pair queue depth against the rate
.. ---------------------------------------------------------------------

=====================================
r02 Queue Depth Against the Rate
=====================================

The sustained-workload run of the testbench (``+test=workload +seed=1``,
four pairs per line, 96-cycle round trip, random row IDs) printed at
``WAIT_DEPTH`` 64::

    FIGURE payloads_per_cycle 1.8532

against the goal of 1.96. The queue binds as the plan's review predicted: an
entry is held about one round trip plus the pipeline, so 64 entries carry
just over a slice's mean share and nothing of the random excess. Runs of the
same bench at other depths gave 1.900 (72), 1.908 (80) and 1.972 (96).

``WAIT_DEPTH`` was set to 96, the top of the accepted range. After the top's
flop reduction (r03) the sign-off bench reports::

    figures: bench_payloads_per_cycle=1.9687

The uneven split (30% of pairs to one slice) gives 1.831 and the strided
pattern 2.000. The margin over the goal is 0.4%, so a longer round trip
than 96 cycles will miss it.
