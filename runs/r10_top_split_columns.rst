.. ---------------------------------------------------------------------
.. r10_top_split_columns.rst  Top placed with split bank columns
.. ---------------------------------------------------------------------

==========================================
r10 Top Placed With Split Bank Columns
==========================================

Two changes from r09 went into this run: each crossbar FIFO keeps its head's
valid bit and bank in registers (the top now has 6,343 flops, in chains of
792 and 793), and the two bank columns are split by the channel, with banks
at y 30.000 and 65.760 below it and 111.264 and 147.024 above it.

Detailed placement at the slow corner, ideal clocks, scan chains in::

    tns max 0.00
    wns max 0.00

The top meets the placement goal of -50 ps, as the slice did in r07. A trial
global route of this placement in a scratch session (M2 to M7, 25% of every
layer reserved as the platform sets it, 10 iterations) left::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      304141     126087   41.46%      1 / 0 / 3
    M3      404607     197764   48.88%      0 / 2 / 27
    M4      314788     138021   43.85%      1 / 0 / 3
    M5      313969     123942   39.48%      0 / 4 / 37
    M6      191535     59168    30.89%      1 / 0 / 1
    M7      203093     70349    34.64%      0 / 2 / 27
    Total   1732133    715331   41.30%      3 / 8 / 98

against 1,618 tracks in r09. The 83 congested grid cells lie around the
spine's middle, x 140 to 200 and y 70 to 120, where the slices' pair pins,
the channel and the bank pins meet. The flow's routing stage reserves 20%
instead of 25% at both levels (the slice's router asked for 22%, GRT-0704,
after ten tracks of overflow stayed at its keep-out edge in r08).

Before and after:

======  ===========  ===========  ============================
run     WNS (ps)     TNS (ps)     trial global route overflow
======  ===========  ===========  ============================
r08     -593.7       -200,465     not run
r09     -80.3        -924         1,618
r10     0.0          0.0          98
======  ===========  ===========  ============================

The slice views used here come from the placed slice, so the top's clock
tree waits for the routed slice's views.
