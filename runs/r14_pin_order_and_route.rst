.. ---------------------------------------------------------------------
.. r14_pin_order_and_route.rst  Global-route cause found, slice routed
.. ---------------------------------------------------------------------

==================================================
r14 Global-Route Cause Found, Slice Routed
==================================================

Cause of r13's global-route overflow
====================================

Run r13's slice global routes did not converge, while a trial on r12's
tree database did. Four placements were made from r13c's synthesis, each
with one of r13's floorplan changes undone, and each placed database was
routed globally in a trial session (4 threads, the flow's per-layer
reserve of 0.35, 0.30, 0.10 and 0.05 on M2 to M5, 30 congestion
iterations, overflow allowed, no timing repair). The trial reproduced
r13c's failure on its own placed database.

.. list-table::
   :header-rows: 1

   * - placement
     - overflow after 30 iterations
     - where
   * - r13c as built
     - 1,371 (M2 870, M3 230, M4 160, M5 111)
     - cells of no capacity over bucket SRAM 3
   * - r12 pin order (responses first)
     - 126 (M2 11, M3 37, M4 22, M5 56)
     - mouth of the channel beside bucket SRAM 3, y 40 to 50 um
   * - core M5 straps at 4.32 um
     - 571
     - over bucket SRAM 3
   * - platform wire estimate
     - not finished (stopped at iteration 27)
     - placement as shifted as r13c's
   * - r12 pin order and M5 at 4.32 um
     - 0 (M2 55.8%, M3 54.2%, M4 45.4%, M5 23.5% used), 360,202 um
     - none
   * - the same, M3 reserve 0.20
     - 0, 350,551 um
     - none
   * - the same, at most 50% cells in the channel beside bucket SRAM 3
     - detailed placement failed (DPL-0036)
     - not routed

The payload-first pin order moved whole units. Mean cell positions (um)
on the placed databases:

.. list-table::
   :header-rows: 1

   * - unit
     - r12
     - r13c
     - r12 pin order
   * - coalescer
     - 57.8, 80.7
     - 76.3, 85.5
     - 58.8, 80.9
   * - drainer
     - 42.4, 31.1
     - 61.1, 41.9
     - 44.4, 31.4
   * - request path
     - 88.1, 90.9
     - 111.2, 78.0
     - 88.4, 90.8
   * - waiting-pair queue
     - 96.5, 62.6
     - 80.2, 58.7
     - 95.7, 62.6

In r13c the coalescer and drainer lay on both sides of bucket SRAM 3:
the 45 nets through its no-capacity cells were bank 3's read data and
coalescer and drainer nets with cells at x 64 and x 87 to 90 um, which
the placer's wire model joins straight across the macro. The SRAMs block
M1 to M4 and the slice routes no higher than M5, so nothing crosses a
bucket SRAM from east to west (pictures of the two placed trial
databases, cells coloured by unit, colours in order of appearance:
``doc/images/pge_slice_r14_trial_payload_first.png`` with the r13 pin
order and ``pge_slice_r14_placed.png`` with r12's, both with M5 at
4.32 um, drawn by ``scripts/layout_rects.tcl`` and
``scripts/layout_picture.py``). The pin order went back to r12's, and the
core M5 straps back to 4.32 um, since at 2.16 um they took 5% of the M3
and 8% of the M5 resources (r12's 4.8% VDD drop came from the SRAM
grid's halo, which stays removed).

Slice
=====

The slice ran from the floorplan with the r12 pin order, the core M5
straps at 4.32 um, and r13's other changes (inputs' least delay, fitted
wire estimate, setup margin, stitching by clock gate, 14 um strip). Flow
figures, slow corner for setup, fitted wire estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement (``3_resizer.rpt``, ``3_detailed_place.rpt``)
     - WNS -68.4 ps, TNS -2,497 ps after repair; +15.5 ps after detailed
       placement with ideal clocks
   * - tree (``post_cts.tcl``)
     - 556 setup endpoints repaired (108 buffers, 1,817 resized), 704
       hold endpoints, 1,085 hold buffers (r13c 1,419, r12 5,666); setup
       +49.96 ps and hold +9.79 ps after it
   * - instances placed / tree / global route
     - 35,368 / 37,783 / 39,949 (buffers 3,120 / 5,345 / 7,511)

The global route needed three more changes, each after a failure in its
own log:

* At the flow's M2 reserve of 0.35 the route of the tree database left
  horizontal overflow along the keep-out's west and north sides (180
  items after 25 iterations), where north-south nets detour over the
  keep-out on M5, which the keep-out leaves free, and step into its
  blocked cells. Trials on a copy of the tree database (no timing, 30
  iterations): M3 reserve 0.20 or 0.25, not converged in 30 iterations;
  r12's flat 0.20, not converged in 25 minutes; M2 0.25, 16 overflow in
  10 cells. M2 now keeps 0.25.
* After its 30 iterations the router gave up the clock nets' double
  spacing one net at a time, with 30 more iterations a net, with or
  without ``-allow_congestion`` (``GRT-0273``; three rounds in 25
  minutes). The rule is now taken off all 262 such nets before the
  route, and the few overflowing cells left are passed to the detailed
  router (``-allow_congestion``). The flow's incremental routes after its
  repairs get the same option (they stopped with ``GRT-0116``), and its
  antenna repair at the global route is skipped: ASAP7 has no diode,
  and with overflow left the repair removed the global routes, so the
  parasitics estimate after it stopped with ``EST-0005``.

The stage then ran in 25 min 7 s::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        246599   135192      54.82%             0 /  0 /  0
    M3        312833   180647      57.75%             0 /  1 /  6
    M4        296468   133371      44.99%             3 /  0 / 28
    M5        323227    83837      25.94%             1 /  2 /  5
    Total    1179127   533047      45.21%             4 /  3 / 39
    [INFO GRT-0018] Total wirelength: 386507 um

Its repair (setup margin 20 ps) found 106 setup endpoints and left 50:
WNS -88.3 ps, TNS -1,595 ps on the global-route parasitics
(``5_global_route.rpt``). The worst path runs from bucket SRAM 1's read
data (launched at 400 ps, after three delay buffers that the tree put on
the SRAM's clock) through the drainer into ``u_coalescer/compare_line[33]``,
with one 243 ps stage (``u_drainer/_1657_``, OA211x2, on a long wire).
Its hold repair found 809 endpoints, worst -50.7 ps at
``resp_data_q[163]/D``, and added about 2,000 buffers (2,166 instances
between the tree and the global route; the repair's own summary line
counts only its last pass), leaving -3.6 ps. The setup miss is far from
the 20 ps at which a detailed route should start; the route was started
anyway, for run time, and its figures below are judged with that in mind.

The detailed route (11 threads, pinned in ``route.mk``, limited to
iteration 10 for run time) took 2 h 11 min, about 6 to 15 minutes an
iteration against r12's 10 to 29. Violations by iteration: 23,362,
8,474, 8,128, 2,955, 2,284, 2,061, 1,981, 1,937, 1,857, 1,464, 1,211
(r12 at eight threads: 25,679 down to 294 after iteration 8). The last
iteration's report::

    Viol/Layer     M2   V2   M3   V3   M4   V4   M5
    CutSpcTbl       0    0    0   38    0   30    0
    EOL            41    0   43    0   30    0    7
    Metal Spacing  32    0   53    0   17    0    7
    Recheck        10    0    6    0    1    0    0
    Short         182   18  100    2   81    1    5
    eolKeepOut    153    0  140    0  190    0   24

1,145 of the 1,211 lie in one 20 um square, x 140 to 160 and y 0 to 20
um: the south end of the east strip, between the staging SRAM's pins and
the port wall, where r12's order puts the response pins. Another 56 lie
at x 120 to 140, y 60 to 100, along the keep-out's west edge (30 of them
against its obstruction), and the rest, 10, beside bucket SRAM 3's pins.
The route is therefore not clean. ``check_antennas`` found no violation.
The corner is where the r13 pin order had moved the responses away from
the SRAM's read data; that order spread the placement over the SRAMs, so
the next attempt at the corner keeps r12's order and widens what the
strip's south end can carry (the strip itself, or fewer hold buffers
there), judged at the global route by the overflow in that square.

The eco stage (report only) and the final stage followed, then the
project's floorplan and SLVT checks on ``6_final.odb`` and the sign-off
command with ``--only slack,electrical,clocks,ir,routing`` (verdict
PARTIAL; drc, lvs, gatesim and the rest were not run, for run time):

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r12
   * - setup, SS, routed (sign-off)
     - -41.1 ps, 19 of 11,526 endpoints, -384 ps in all
     - -280 ps, 363 endpoints
   * - hold, FF, routed (sign-off)
     - +0.3 ps, met in both modes
     - -44 ps, 289 endpoints
   * - slew misses SS / TT / FF, capacitance misses
     - 134 / 8 / 13, 0
     - 1,054 at SS, 3
   * - port registers from the mean arrival (limit 50 ps)
     - 84 ps at SS (53 of 554 over), worst ``resp_data_q[180]``
     - 51.8 ps
   * - worst clock slew at TT (limit 60 ps)
     - 96 ps, one pin (``u_drainer/base_q[12]``)
     - 110 ps
   * - static IR drop VDD (share 0.4%)
     - 0.483% at (148.149, 18.63); VSS within its share
     - 4.80%
   * - utilization of the free rows, final
     - 60.2%
     - 62.2%
   * - SLVT share
     - 4.9%
     - 0.5%
   * - nets with M1 to M4 wires in the keep-out
     - 6
     - 3

The worst setup path is the one of the global route (bucket SRAM 1's read
data into ``u_coalescer/compare_line[33]``). The port-register skew comes
from the response input registers (``resp_data_q``), which the tree clocks
up to 84 ps after the mean; their hold from the ``resp_data`` inputs was
what the repair at the global route buffered (worst -50.7 ps before it).
Sign-off's routing check reads 843, 4,980 and 2,222 corner-spacing markers
on M2 to M4, most of the listed ones in the east strip's south end; they
are to be read on a clean route. The grid without the SRAM halo brought
the slice's VDD drop from 4.80% to 0.483%; its worst point is now the
strip's south end as well. A routed picture with cells coloured by unit is
``doc/images/pge_slice_r14_routed.png``.

Not run in r14: the slice's views, the top on them, drc, lvs, gatesim,
flat timing, the net-level simulations on the final netlist, and the full
sign-off run.

Top
===

The top ran from the floorplan to the tree on the new slice's views,
written from its tree database one corner a session (``SLICE_VIEW_SOURCE=4_cts``),
at four threads in a separate checkout. The designed tree put the slices
30.7 ps late (slow) and 22.1 ps early (fast) against the top registers at
564.2 ps. The repair after it found 872 setup and 1,735 hold endpoints and
left setup -7.0 ps and hold -15.0 ps (``RSZ-0064`` at
``u_response_fanout/south_data_q[244]/SI``, a scan link); instances went
from 33,722 placed to 39,674 after the tree (buffers 4,640 to 10,241).

A trial global route on a copy of the tree database (flat 0.20 on M2 to
M7, non-default rules taken off as at the slice, 30 iterations, four
threads) left 206 overflow (M2 14, M3 56, M4 5, M5 82, M6 3, M7 46),
almost all vertical, in the spine at y 70 to 80 um (beside window banks 1
and 5) and y 110 to 120 um (just north of the channel, at the foot of
banks 2 and 6), x 140 to 190 um. The window banks block M1 to M4, so the
spine's north-south wires there have M5 and M7 only. A second trial with
the reserve of the two upper vertical layers, M5 and M7, lowered to 0.10
left 32 (M2 6, M3 1, M4 11, M5 9, M6 5, M7 0)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        323896   140330      43.33%             1 /  0 /  6
    M3        414692   206230      49.73%             0 /  1 /  1
    M4        318530   150697      47.31%             1 /  0 / 11
    M5        357273   142661      39.93%             0 /  1 /  9
    M6        209265    70423      33.65%             1 /  0 /  5
    M7        219890    71727      32.62%             0 /  0 /  0
    Total    1843546   782068      42.42%             3 /  2 / 32

The flow's global route of the top was not run, and its settings are
unchanged; the top stays at r12's routed figures. The next top run takes
the slice's settings (non-default rules off, overflow to the detailed
router) and the lower M5 and M7 reserve, on the final slice's views.
