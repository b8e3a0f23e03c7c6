.. ---------------------------------------------------------------------
.. r09_top_regions.rst  Top placement without module regions
.. ---------------------------------------------------------------------

=======================================
r09 Top Placement Without Regions
=======================================

With the banks read a cycle after the decision (r08), the first attempt held
the reorder window between the bank columns and the distributor in the
channel by inclusive regions. Global placement did not converge::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0019] Utilization:                    65.714 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The regions fence the other cells out, and the top-level region kept
3,678 um2 of scattered rows (spine ends and channel arms) for 2,417 um2 of
crossbar, read merge and output cells. The placer's routability mode had
inflated cells by 62% as well, reading 82% of its tiles as overflowed
because the slices block M1 to M6 over most of the die. Both regions and the
routability mode were removed, and congestion is judged by a global route.

Without regions, detailed placement at the slow corner gave::

    wns max -80.33
    tns max -923.73

All 23 failing endpoints lie in the scatter crossbar. The worst path starts
at a north FIFO's read pointer, selects the head's bank, crosses 112 um of
spine to a bank arbiter at the south end and returns through the grant to
a south FIFO's count. The placement picture, with cells coloured by unit,
now shows the reorder window between the bank columns and along the channel,
the distributor in the west arm of the channel, the output queue at the east
end and the crossbar at both ends of the spine by the slices' payload pins.

A global route of this placement in a scratch session (M2 to M7, 10
iterations) ended with overflow::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      304486     123836   40.67%      2 / 0 / 214
    M3      404623     197021   48.69%      1 / 6 / 341
    M4      314817     140653   44.68%      5 / 0 / 560
    M5      314136     125579   39.98%      1 / 4 / 204
    M6      191743     59729    31.15%      4 / 1 / 198
    M7      203093     70359    34.64%      0 / 3 / 101
    Total   1732898    717177   41.39%      13 / 14 / 1618

Of the 1,030 congested grid cells, 1,000 lie in four 20 um squares at
x 140 to 200 and y 80 to 120, on both spine edges where the channel meets
the bank columns. The columns were unbroken from y 34.8 to 175.7, so every
east-west route of the channel crossed the spine through a 2.2 um gap
between two banks or on M6 over them.

Fixes for r10: the crossbar FIFOs keep their head's valid bit and bank in
registers (32 flops), and the bank columns are split by the channel, two
banks below it and two above.
