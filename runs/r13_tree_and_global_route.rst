.. ---------------------------------------------------------------------
.. r13_tree_and_global_route.rst  Hold buffers, wire estimate, global route
.. ---------------------------------------------------------------------

=============================================
r13 Hold Buffers, Wire Estimate, Global Route
=============================================

Changes
=======

Run r13 took both levels from synthesis to the global route with the
changes that the r12 analyses asked for. Neither level passed the global
route, so no detailed route, sign-off or flat timing was run, and the
figures of the README and ``signoff/pending`` are still those of r12.

.. list-table::
   :header-rows: 1

   * - change
     - reason (run r12)
   * - slice inputs' least delay 25 ps (``pge_slice.ports.sdc``, sign-off
       port budget 0.025 ns and 0.25% in shift)
     - 1,056 hold buffers behind the slice inputs at a least delay of 0;
       the fastest top flop (LVT SDFHx1) needs 26.8 ps from clock to QN
       at the fast corner
   * - scan chains keep each clock gate's flops together
     - 3,503 of 4,529 top scan links across clock branches came within
       10 ps of a hold miss, none of 1,814 inside a branch
   * - placement wire estimate 0.055 kohm/um and 0.243 fF/um
       (``wire_rc.tcl``), setup margin 80 ps (slice) and 90 ps (top) at
       the tree, 20 ps at the global route
     - the routes ran 1.35 (slice) and 1.50 (top) times their Steiner
       length, vias were 46% of the resistance of the worst nets, and the
       global route's estimate came within 6 and 11 ps of extraction at
       the median
   * - repair at the global route back at both levels
     - routed setup -271 ps (slice) and -669 ps (top) with no repair
       after the tree
   * - payload pins opposite the staging SRAM's read data, responses
       opposite its write data
     - the two flows crossed the east strip
   * - slice SRAM grid without halo, core M5 straps at 2.16 um
     - VDD 4.80%: the 2 um halo cut the M5 straps and left a rail untied
       for 43 um
   * - keep-out M1-M4 obstruction widened to the global router's cells
     - three nets dropped from M5 to M4 just inside the box
   * - slice clock buffers BUFx4, BUFx8, BUFx12
     - 643 BUFx24 in the tree; on the worst leaf the sinks saw 110 ps of
       slew at TT

Slice
=====

Three slice runs reached the clock tree. The first (r13a) had the 20 um
strip, the new pins and input delay, and the platform's wire estimate; the
second (r13b) added the fitted estimate, the margins and the stitching by
clock gate (381 links between branches over 8 chains); the third (r13c)
went back to the 14 um strip and snapped the keep-out to the routing
cells (372 links). Figures from the flow's logs, slow corner for setup:

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS / TNS (ps)
     - hold buffers at the tree
     - setup / hold after the tree (ps)
     - global route
   * - r12
     - -
     - 5,666
     - +0.2 / +9.4
     - 0 overflow, repair skipped
   * - r13a
     - -40.2 / -2,294
     - 4,261
     - -49.9 / +7.0
     - not run
   * - r13b
     - -35.9 / -1,616
     - 1,526
     - +18.3 / +9.1
     - did not converge, stopped
   * - r13c
     - -54.4 / -1,820
     - 1,419
     - -22.1 / +9.4
     - did not converge in 2 h, stopped

The setup figures after the tree of r13b and r13c rest on the fitted,
more pessimistic wire estimate and are not comparable with r12's. The
east strip (x over 135 um, below the keep-out) fell from 77.1% density to
69.1% from r12 to r13c after the tree, with 833 instead of 1,717 cells
named as hold buffers there (``scripts/density_map.tcl``; pictures
``doc/images/pge_slice_r12_cts_density.png`` and
``pge_slice_r13_cts_density.png``).

The global route of r13b ran its extra iterations, took the non-default
rule off clock net after clock net (``GRT-0273``) and had not converged
after 30 minutes. Trial routes on a copy of its tree database, with the
per-layer reserve and with r12's flat 0.20, did not converge either,
while the same trial on r12's tree database ended in 3 min 43 s without
overflow::

    Layer    Resource   Demand   Usage (%)   Total Overflow
    M2         261624   145398      55.58%                0
    M3         348753   186278      53.41%                0
    M4         266539   112554      42.23%                0
    M5         267379    52812      19.75%                0

Most r13b overflow lay in routing cells of no capacity over the bucket
SRAMs and beside the keep-out. The 20 um strip had narrowed the south SRAM
channels by 2 um, so r13c went back to 14 um, but its route still left
1,790 overflow after about two hours, 1,547 of the items in cells of no
capacity over bucket SRAM 3 (x 70 to 80 um), and was stopped. The strip is
therefore not the cause. The routing resources point at the grid: against
r12, M3 lost 5.1% (458,630 to 435,241) and M5 7.7% (358,358 to 330,794),
where twice as many M2-to-M5 via stacks under the 2.16 um M5 pitch take
their tracks. The smaller clock buffers give more clock nets with a non-default
rule as well (938 in r13b). Neither was tried alone, so both stay
suspects.

Top
===

The top ran on the slice views of r13b's tree database, with its own
stitching by clock gate (305 links between branches), the fitted estimate
and the 90 ps margin, and r12's tree scripts. Placement read +9.1 ps and
TNS 0, the tree inserted 2,825 hold buffers (r12: about 9,830) and left
-23.2 ps setup and +7.9 ps hold. The global route ended after 2 h 17 min
with ``GRT-0116`` and 126 overflow (M2 27, M3 19, M4 29, M5 14, M6 29,
M7 8) before any repair.

A separate top run through the tree, on the r12 synthesis and floorplan,
tried a designed tree (``pre_cts_top.tcl``, ``post_cts_top.tcl``, merged
after this run): slice clock pins detached before the tree and balanced
on a branch of their own, clock gates moved to the centre of their
registers, leaves of 16 sinks within 30 um, late leaves moved up the
tree, and each gate's flops kept whole in the scan bisection. Its flow
estimates at the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - trial
   * - hold buffers
     - 9,830
     - 5,851
   * - of them on scan links
     - 5,460
     - 403
   * - top register spread SS / FF / TT (ps)
     - 138 / 123 / 125
     - 75 / 90 / 85
   * - port registers, worst from the mean SS / FF / TT (ps)
     - 76 / 80 / 78
     - 51 / 69 / 62
   * - worst register clock slew at TT (ps)
     - 229
     - 38

The port registers still miss the 50 ps limit, and about 1,000 more hold
buffers went to D pins, which was not analysed. The project's stitching
keeps its own per-gate order; the trial's gate-unit bisection is in commit
29b2078.

Top grid and channel
====================

On the r12 placement, the top's VSS drop (a Liberty-free
``analyze_power_grid`` session fed at the sign-off feed points, which
reads r12's 2.03% exactly) lies over the slices midway between VSS bumps,
where M7 is the only top layer under the mesh. An extra M7 VSS strap
between the pairs and the M6 band sized from the placed banks (review row
R21) read 1.63% VSS and 1.70% VDD on a placed design, at peak and as an
estimate. A channel plan (cross-die buses on M4 to M7, 50% of M2 and M3
reserved in the channel, resistance-aware routing of the critical tenth,
1,193 repeaters from ``repair_design -max_wire_length 100``) did not
converge at the global route in 2.5 hours and was backed out. The west
channel holds the whole distributor, and about 426 slice-port bits and
the 132-bit pair stream run along it, about as many as its horizontal
tracks. A region adjustment that touches the gcells on the slice edges
made the router read near-unlimited M3 capacity there ("Underflow in
reduce"); stopping the region one row short avoided it.

Routed-database ECO
===================

The eco stage now holds every untouched net as special wiring with its
cell pins detached, so that the detailed route works on the changed nets
only, and puts both back afterwards. On a copy of r12's slice, 100 hold
buffers routed in 7.3 minutes with 56 new violations, all on the routed
nets, and the route repeated exactly. The full repair (67 buffers and 21
resizes by ``repair_design``, 198 setup resizes, 464 hold buffers) left
4,952 violations after the first route round and stopped in the second
with ``DRT-0218`` on 255 nets whose guides do not reach their pins, at
16.7 GB. The repair stays off (``PGE_ECO_REPAIR=0``).

Not run or not checked
======================

No detailed route, final stage, sign-off run, flat timing, scan shift or
IR analysis was run on r13. The slice's IR change (grid without halo, M5
at 2.16 um) is unmeasured. The merged top tree scripts have not run with
the project's stitching. The next step is a trial global route on copies
of r13c's tree database with the M5 pitch back at 4.32 um and the grid
halo kept at 0, then with r12's clock buffers, judged by overflow.
