.. ---------------------------------------------------------------------
.. r15_sram_clocks_delay_cells.rst  SRAM clocks, delay cells, routes
.. ---------------------------------------------------------------------

==================================================
r15 SRAM Clocks on the Register Tree, Delay Cells
==================================================

Causes read on run r14
======================

Run r14's slice left 1,145 of its 1,211 route violations, its worst VDD
drop and its port-register skew in one corner, the south end of the
east strip. Its databases were read before this run:

* The strip (x above 135 um, y below 60 um) held about 2,070 hold
  buffers after the global route, against 310 after the tree, which took
  its rows from 47-60% to 58-82% of their area (instances counted by
  5 um band on ``4_cts.odb`` and ``5_1_grt.odb``). The buffers were
  chains of BUFx2 (up to eight in a row ahead of one response register,
  ``resp_data[180]``), since the platform bars every ``*xp*`` cell, the
  HB delay cells among them.
* The repair at the global route buffered the response inputs: their
  hold is the port's least delay (25 ps after the reference register's
  clock) against the capture register's clock, and the response
  registers' clock came late on the routed wires. On r14's extracted
  wires (SS), the level-5 clock buffer ``clkbuf_5_18__f_clk_regs`` at
  (115.2, 50.1) drove leaf buffers at x 138 to 145 um and y 30 to 36 um
  across the staging SRAM's corner: 30.5 fF where the placement estimate
  had 13.7, 50 ps of wire and a 156 ps edge at the leaf, and
  ``resp_data_q[180]`` was clocked at 532.8 ps against 463.8 ps at the
  reference register.
* The tree builder put the five SRAMs on a macro tree and balanced it
  with two delay buffers (75 ps) at the root of the whole register tree.
  At the tree (placement estimate, SS, late arrival) the registers lay at
  305 to 403 ps (mean 372.9), the staging SRAM at 314.8 ps and bucket
  SRAM 3 at 392.5 ps.
* A trial on r14's tree database, repairing hold with a 40 ps margin on
  top of what was there: with the RVT HB cells freed, 229 buffers for
  the first 200 endpoints against 686 with BUFx2 (area +0.2% against
  +0.5%).

Changes (commit ``a4d6239``)
============================

* ``pre_cts.tcl`` takes the SRAMs' clock pins off the tree builder, and
  ``post_cts.tcl`` clocks each SRAM by a BUFx12 of its own, driven from
  the same net as the leaf buffer of the register nearest to its clock
  pin (``clock_sinks.tcl``, which the top's register files use as well).
* ``hold_cells.tcl`` frees the four RVT HB delay cells for the hold
  repair alone, after the tree and at the global route, whose repair is
  split into its setup and hold parts for this (``global_route_common.tcl``,
  shared by both levels with r14's clock-rule removal and overflow
  wrapper).
* The detailed route runs until the router stops by itself, at a pinned
  eight threads.

The placement was r14's (same stage key), so the slice ran from the tree.

Slice
=====

Tree (``4_1_cts.log``, SS, fitted wire estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r14
   * - SRAM clock buffers beside their register (distance)
     - bucket 0, 2 and staging 3.1 to 3.4 um, bucket 3 13.6 um, bucket 1
       28.2 um
     - (macro tree)
   * - register clock arrival, late, SS
     - 313.7 to 348.5 ps, mean 328.3 ps
     - 304.9 to 402.7 ps, mean 372.9 ps
   * - SRAM clock arrival
     - 332.7 to 348.1 ps
     - 314.8 to 392.5 ps
   * - response registers
     - 320.2 to 340.0 ps, mean 328.5 ps
     - 361.4 to 382.5 ps, mean 370.7 ps
   * - setup repair
     - 549 endpoints, 95 buffers, 1,683 resized
     - 556, 108, 1,817
   * - hold repair
     - 822 endpoints, 796 HB4xp67 buffers
     - 704 endpoints, 1,085 buffers
   * - setup / hold after the tree
     - +59.24 / +7.74 ps
     - +49.96 / +9.79 ps

Global route (``5_1_grt.log``, 12 min 27 s at eight threads; r14 25 min)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        246589   132078      53.56%             0 /  0 /  0
    M3        312833   175765      56.18%             0 /  1 /  1
    M4        296468   134795      45.47%             3 /  0 / 15
    M5        323227    84018      25.99%             0 /  1 /  1
    Total    1179117   526656      44.67%             3 /  2 / 17
    [INFO GRT-0018] Total wirelength: 381752 um

Four cells of overflow were left after the repair's incremental routes,
all at the north-east corner of bucket SRAM 3 (x 84 to 86 um, y 42 um).
The repair fixed 58 slew nets (100 buffers), then 149 setup endpoints (16
buffers, 47 resized), then 316 hold endpoints, worst -55.8 ps at
``resp_data_q[196]/D`` (still the response inputs, still late on the
global route's clock wires), with about 333 HB4xp67. After it
(``5_global_route.rpt``): WNS -17.08 ps, TNS -17.08 ps, one endpoint
(the ``bist_fail`` output, a 105 ps wire with a 319 ps edge between its
buffer and the port buffer), no hold violation. r14 at the same point:
-88.3 ps, -1,595 ps, hold -3.6 ps. Instances 35,689 (r14 39,949), of
them 1,129 HB4xp67 hold buffers; the east strip's rows at 47 to 75%
(r14 58 to 82%), with about 610 hold buffers (r14 about 2,070).

This met the conditions for a detailed route (no overflow to speak of,
setup within 20 ps, hold met), which started at once.

Top, a trial on the slice's tree views
======================================

The top ran from the floorplan to the global route on views written from
r15's slice tree database (``SLICE_VIEW_SOURCE=4_cts``), at seven threads,
in a separate checkout at commit ``a4d6239``. These views are not the
final slice's: the tree database's latency differs from the routed
block's, so the figures judge the top's settings, not its timing.

* Slice views: clock tree path 231.8 to 268.7 ps at the slow corner over
  5,425 registers (the r14 tree views had about 400 ps, with the macro
  tree's two delay buffers).
* The designed tree (``post_cts_top.tcl``, now with ``clock_sinks.tcl``
  for the window banks' clocks): six groups of late leaves moved up, the
  eight window banks each on a buffer 1.9 to 11.0 um from their nearest
  register, the slices 13.0 ps early (slow) and 32.2 ps late (fast)
  against the top registers at 505.7 ps, two delay stages on the top
  side.
* Repair after the tree: 1,457 setup endpoints (119 buffers), 1,720 hold
  endpoints; 1,986 HB4xp67 hold buffers in all; setup -35.17 ps and hold
  -34.70 ps after it (``RSZ-0064`` at
  ``u_reorder_window/u_slot_valid/quarter_valid_q[58]/D``).
* Global route with the slice's settings (clock rule off, overflow passed
  on, split repair) and M5 and M7 at 10% reserve, 24 min: 36 overflow
  before repair (M2 8, M3 3, M4 7, M5 8, M6 7, M7 3), 523,541 um, left in
  36 cells in the spine at x 140 to 160 um, y 80 to 120 um. Its repair
  fixed 68 setup endpoints and 847 hold endpoints: WNS +14.49 ps, TNS 0,
  and 15 hold misses left, worst -47.4 ps at
  ``u_reorder_window/u_slot_valid/quarter_valid_q[60]/D`` (TNS -239 ps),
  which the repair gave up within its margin (``RSZ-0064``).

The top's detailed route was not run: the top is rebuilt on the final
slice's views.

Detailed route
--------------

The route (eight threads, pinned) reached 5 violations at iteration 33
(15,992 after iteration 0, then 5,668, 4,925, 424, 159, 112, 77, 65, 65,
23 ...; r14: 23,362 down to 1,211 after iteration 10). From iteration 34
on the router alternated "guides tiles" and "stubborn tiles" iterations
without change; the guides-tiles iterations ran on one thread and grew
from 20 s to over 15 minutes (iteration 44), so the route was stopped and
run again from the global route with ``DETAILED_ROUTE_END_ITERATION=34``
(commit ``2023c93``). The second route repeated the first one's counts
iteration by iteration and ended with the same 5 violations in 66 minutes.
All five are wires that come down from M5 just inside the keep-out's
M1-M4 obstruction at its west edge (x 125.4 um, y 71 to 84 um) to leave
westward on M2 to M4. The global route's guides of these nets (read on
``5_1_grt.odb``) run on M5 in the first GR cell column of the obstruction
(x 125.40 to 125.97 um) and on M4 across its edge: the global router
counts part of the tracks that cross the obstruction's edge. The east
strip's south end, which held 1,145 of r14's violations, holds none.

Eco stage
---------

The eco stage was changed to route again the nets of the stage's last
violations, holding every other net as fixed wiring, with M5 blocked over
the keep-out meanwhile (commit ``b128c45``). On r15's routed database it
rerouted the 5 nets; the router ended its first round with 68 violations
(38 of them at the keep-out's south-west corner, against the held wires
of their neighbours), and its second round, on the 33 nets named there,
stopped on ``DRT-0218`` (guides not connected to the design, 29 nets).
The option is off again for the slice (``PGE_ECO_LEFTOVER=0``, commit
``b587b36``), and the stage reported only. Its figures on the routed
wires (its own extraction, both corners): setup -37.7 ps, TNS -81.1 ps,
hold +5.6 ps, 124 slew misses, none of capacitance.

Sign-off
--------

The full sign-off run on ``6_final.odb`` of commit ``b587b36``'s flow
(``signoff run signoff/pge_slice.toml -j 8``, verdict FAIL) and the
project's checks on the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r14
   * - setup, func, SS / TT / FF
     - -22.3 ps (5 of 11,526 endpoints, -43 ps in all, worst
       ``u_wait_queue/read_ptr_q[1]`` to ``head_entry[27]``); output
       ``bist_fail`` -31.0 ps; +33.0 / +74.6 ps
     - -41.1 ps (19 endpoints)
   * - hold, func, SS / TT / FF
     - +20.4 / +11.1 / +5.6 ps, met in both modes
     - +0.3 ps at FF
   * - slew misses SS / TT / FF, capacitance
     - 124 / 26 / 25, none (worst ``u_bucket_store/g_bank[3].u_ram/_151_/A2``
       0.427 ns at SS)
     - 134 / 8 / 13, none
   * - port registers from the mean (limit 50 ps)
     - 66 ps at SS, 2 of 554 over (``u_bist/done``, ``u_bist/fail``);
       the response registers within the limit
     - 84 ps, 53 over (``resp_data_q``)
   * - clock slew at TT (limit 60 ps)
     - 98 ps, one pin (``u_drainer/base_q[12]``)
     - 96 ps, one pin
   * - mean clock arrival SS, skew
     - 386 ps, 94.5 ps
     - 418 ps, 155.8 ps
   * - static IR drop VDD / VSS (0.4% each)
     - 0.435% at ``input222`` (148.149, 24.57) / 0.410% at (65.394, 41.58)
     - 0.483% / within
   * - detailed-route violations
     - 5 (keep-out edge)
     - 1,211
   * - LVS
     - shorts and opens pass; 7 short M2 pieces missing from the GDS
     - 31 shorts (r12)
   * - DRC deck
     - M2.S.6 273, M3.S.6 1,523, V1.M2.EN.2 9,281, V1.S.3 13, M2.S.2 3,
       and the 7 missing M2 pieces
     - not run (r12: 334, 1,518, 9,372, 11, and M4 marks)
   * - sign-off routing check
     - corner spacing M2 720 / M3 4,586 / M4 1,976, minimum area M2
       15,076 / M3 1,337 / M4 1,175, 4 M4 shorts and 2 spacing marks with
       the keep-out's obstruction, a few end-of-line marks
     - corner spacing 843 / 4,980 / 2,222
   * - passed checks
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, power, corners,
       parasitics, sdc, constrained, exceptions, goals
     - (partial run)
   * - utilization of the free rows, final (``check_floorplan.py``)
     - 58.5%
     - 60.2%
   * - nets with M1-M4 wires in the keep-out
     - 1 (``u_wait_queue/_02544_``)
     - 6
   * - SLVT share (``slvt_share``)
     - 4.2%
     - 4.9%
   * - cell area, power at TT
     - 4,988.5 um2, 34.8 mW
     - 5,300.2 um2, 36.2 mW (r12 record)

The router and the sign-off deck disagree by thousands of markers on a
route that the router holds to 5 violations (corner spacing, minimum
area, and V1 enclosure by M2 on one side). The markers were counted, not
read one by one; their cause is open. The record check fails because
``runs/signoff.csv`` still holds r12's figures: the figures were not
recorded, since the run is not final.

The routed picture, cells coloured by unit, is
``doc/images/pge_slice_r15_routed.png`` (``scripts/layout_rects.tcl`` and
``scripts/layout_picture.py``).

Trial r16: core M5 straps at an offset of 0.100
================================================

In a separate checkout (branch of commit ``fb22559``, not merged), the
slice ran from the floorplan with the core M5 straps moved 0.2 um west,
so that the east strip's VDD rails end at a strap (last pair at 148.000
and 148.192 um; r15: VDD's last strap at 144.072 um, VSS's at 148.200),
at four threads to the global route and seven for the detailed route:

* tree: setup +70.49 ps, hold +8.52 ps, 784 hold buffers;
* global route: 33 overflow before repair (M2 3, M3 9, M4 14, M5 7);
  after repair WNS +18.53 ps, TNS 0, no hold miss, 326 more hold
  buffers;
* detailed route (cap 34, seven threads, 77 min): 12 violations on 8
  nets, again at the keep-out's edge;
* sign-off (full run, verdict FAIL): setup -7.6 ps (12 endpoints), hold
  +3.0 ps at FF, 88 slew misses at SS, port registers up to 122 ps from
  the mean (``resp_data_q[1]``, 4 of 555), clock slew 62.6 ps at TT
  (6 pins), VDD 0.440% at (98.55, 46.71) and VSS 0.665% at (53.568,
  18.36), in the channel east of bucket SRAM 2; DRC and routing marks as
  r15's; 5 nets in the keep-out.

The shift moved VDD's worst point away from the east edge (0.435% there
in r15) but left VDD over its share elsewhere and made VSS worse in a
channel between the bucket SRAMs, where the core straps now fall
differently against the SRAM grid's. It is not taken; the grid is to be
sized from both rails' maps together.

Open after r15
==============

* The keep-out's edge: GR guides cross the M1-M4 obstruction's edge and
  come down from M5 inside it. r15's global route left 75 M1-M4 guides
  on 28 nets inside the obstruction (counted on ``5_1_grt.odb``). A trial
  global route of r15's tree database (six threads, the flow's layer
  reserve, no timing repair) with region adjustments of 1.0 on M2 to M5
  over the obstruction's first GR cell column and on M2 to M4 over the
  obstruction widened by one cell to the west and north routed with no
  overflow (377,126 um) but still left 60 such guides on 24 nets, in
  the first column and the first and last rows: the adjustments do not
  reach the cells at the obstruction's edge. A second trial with M5
  blocked over the whole obstruction left 60 guides on 22 nets inside it
  and 91 overflow (M2 21, M3 8, M4 53, M5 9; 385,454 um): the guides do
  not come from M5 but from M2 to M4 edges that cross the obstruction's
  edge into its first cell, which the router counts as partly free. The
  cause is the capacity of those crossing edges; neither trial is taken.
* The routed-database reroute of leftover nets fails against held wires
  (``DRT-0218``); the help's recipe (destroy those nets' wires and run a
  plain detailed route) was not tried.
* Sign-off's deck and routing check against the router: read the markers
  on this near-clean route.
* Slice IR: VDD 0.435%, VSS 0.410% (r15); the grid from both maps.
* Slew: 124 pins at SS on long wires; the eco stage's repair is off.
* The top on the final slice's views, its detailed route, flat timing,
  the views, netsim on final netlists: not run in r15.

Top on the routed slice's views
===============================

The slice's views were written from r15's ``6_final.odb`` (one corner a
session; clock tree path 265.6 to 304.9 ps slow, 172.0 to 196.0 ps fast,
206.7 to 236.5 ps typical), and the top ran on them from the floorplan
(``make flow-top-grt``, eight threads, commit ``31b6f7f``):

* tree: the slices 18.2 ps early (slow) and 35.5 ps late (fast) against
  the top registers at 556.7 ps, four delay stages on the top side; 955
  setup and 1,650 hold endpoints repaired, 1,915 delay-cell hold
  buffers; setup -0.40 ps and hold -40.49 ps after it (``RSZ-0064`` at
  ``u_read_merge/axi_arid[5]/D``).
* global route: 3,841 overflow before repair (M2 1,782, M3 846, M4 518,
  M5 276, M6 401, M7 18), 539,925 um, against 36 on the tree views. The
  routing resources fell by 8% (M2 323,937 to 283,867): the routed
  slice's abstract obstructs M1 to M6 from y 0.091 to 100.301 um, where
  the tree database's abstract stopped at the core (1.057 to 99.383 um),
  because the slice's routes use its 1.08 um margin along the north and
  south edges. Those two strips, about 2 um in all, are a fifth of the
  9.72 um channel between the slices. The run was stopped during the
  repair after the global route, for run time.

The slice's routes are to be kept out of its margin (a routing
obstruction between the die and core edges on the layers that the
abstract covers), so that its abstract leaves the channel its full
height; the top then runs again on those views.
