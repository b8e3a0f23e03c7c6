.. ---------------------------------------------------------------------
.. r12_first_pass.rst  First pass of both levels to GDS and sign-off
.. ---------------------------------------------------------------------

==========================================
r12 First Pass of Both Levels to GDS
==========================================

Detailed routing
================

The r11 detailed routes took 16 to 32 minutes an iteration and had not
ended when the session did. The routing stage is now split into a global
route (``flow-LEVEL-grt``, ``5_1_grt.odb``) and a detailed route
(``flow-LEVEL-route``), so that a change to the detailed route's settings
starts from the saved global route. Both levels restarted from their r11
global routes (same settings, same counts), with the detailed route capped
for this first pass and the post-route antenna repair skipped, since ASAP7
has no diode cell and each round would route the whole block again.

The slice's route, capped at eight (``-droute_end_iter 8``, which ran
iterations 0 to 8), took 9,789 s at eight threads and left 294 violations,
the same counts by iteration as r11 (25,679, 7,658, 6,338, 1,808, 997, 728,
436, 344, 294), so the route repeats exactly with the thread count pinned::

    Viol/Layer   M2   V2   M3   V3   M4   V4   M5
    CutSpcTbl     0    0    0   18    0    4    0
    EOL          17    0    7    0    6    0    0
    Metal Spc    16    0   23    0   14    0    1
    Recheck       9    0    7    0    1    0    0
    Short        27    2   16    0   12    0    0
    eolKeepOut   63    0   21    0   30    0    0

The top's route, capped at six (iterations 0 to 6), took 7,158 s at seven
threads and left 114 violations (25,824, 7,672, 6,413, 1,013, 375, 172,
114). Neither level had an antenna violation in ``check_antennas``.

Repair on the routed database
=============================

A new stage (``flow-LEVEL-eco``, ``flow/scripts/eco.tcl``) runs between
the detailed route and the final stage. It extracts the routed wires
(OpenRCX, the platform's rules), repairs setup and then hold at both
corners, puts a buffer straight in front of each hold miss that the repair
leaves where the setup slack exceeds 300 ps, legalises only new and resized
cells, destroys the wires of every net whose pins changed, and routes
globally (incremental, the level's layers and reserve) and in detail again.
The detailed route there also works on the violations that the route stage
left. Reading the flow's constraints again on top of ``5_route.sdc`` crashed
the timer (``sta::ArrivalVisitor::enqueueRefPinInputDelays``), so the stage
uses ``5_route.sdc``, which was written after the post-tree read.

On the routed top, the first round stopped in the setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_reset_control/reset_n$_DFF_P_/QN' and net 'u_reset_control/_0_' at
    grid (164445, 1995): found route to 1 pins, expected 2

With rebuffering and cloning left out and errors caught, the setup repair
stopped on the same error for another net, and the hold repair took the
worst hold from -116.5 to -23.6 ps with 1,767 new and resized cells. The
detailed route after it then routed every net again on top of the wires
already there (770,458 violations at 30% of its first iteration, 20 GB),
and the run was stopped. Two trials on a copy of the routed top showed the
cause: ``detailed_route`` routes every net that has a guide in the
database, whatever wires it has, and stops with ``DRT-0626 Guide loading
failed`` when no net has one. An ECO round therefore needs guides on the
touched nets only. A trial of that on a copy of the routed slice
(placement parasitics, guides cleared on every net that kept its wires)
did not reach the detailed route: the setup repair stopped on RSZ-0074
again, and the incremental global route ended with ``GRT-0116 Global
routing finished with congestion`` for the 4,083 nets it had to route. For this pass the stage only
reports the timing on the extracted wires (``PGE_ECO_REPAIR=0``):

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - slice
     - -271.3
     - -19,862
     - -43.7
   * - top
     - -669.0
     - -33,999
     - -116.5

After the tree the flow's view had read +0.2 / +9.4 ps (slice) and
-1.0 / -70.0 ps (top). The repair at the global route, skipped since r11,
is what is missing. At the top, 591 nets carry more than 50 um on M2 and
M3, and 99 are routed over twice their half-perimeter plus 20 um. The worst
path (-669 ps) ends in an inverter whose input net runs 454 um for a
half-perimeter of 145 um, 239 um of it on M2, and slice_close_base[23] runs
646 um for 184 um. The global route puts long nets on the resistive lower
layers in the channel, where the slices block M1 to M5.

Sign-off
========

Both levels went through the final stage (fill, extraction, GDS; the
top's GDS now merges the slice's) and a full ``signoff run``, the slice
first, with ``--record``. The slice's views for the top's run were
rewritten from its final database, one corner a session; their clock tree
path is 233.7 to 274.4 ps at the slow corner (252 to 297 ps from the
clock-tree database) and 156.5 to 182.6 ps at the fast one.

The first slice run failed gatesim on every bench run from random starts:
the output stage's queue assertion fired before the first reset. Every
assertion block now waits for a reset (simulation only), and a second
failure at the top (the bucket writer's check pipeline after a reset pulse
of one cycle that the top's reset registers gave from seed 2) made that a
reset low for three edges. Both gatesim checks then passed 24 of 24. The
top's structure check also asked for reasons on the constant address bits
5 to 0 (line-aligned reads) and the unread ``axi_rresp[0]``, now listed.

The slice then read SIGNOFF OPEN, every miss on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - slack
     - setup -280 ps (SS), hold -44 ps (FF)
     - setup -669 ps (SS), hold -117 ps (FF)
   * - electrical
     - 1,054 slew and 3 capacitance misses (SS)
     - 329 slew and 24 capacitance misses (SS)
   * - clocks
     - port skew up to 51.8 ps, clock slew 110 ps on 7 pins
     - port skew up to 81 ps, clock slew 150 ps on 21 pins
   * - routing, drc, lvs
     - capped route; 31 shorts; four 6 nm M2 slivers missing from the GDS
     - capped route; 14 shorts; five M2 slivers
   * - ir
     - VDD 4.80%, VSS 0.53% (limit 0.4%)
     - VDD 1.71%, VSS 2.03% (limit 2.0%)
   * - macros, levels
     - pass, not applicable
     - slice abstract from the clock-tree database; slice not signed off

The passes at both levels: lock, placement, grid, size, structure, design,
equiv, rtl, crossings, corners, parasitics, constrained, exceptions, sdc,
power, bench, coverage, mutants and gatesim. The project's own checks on
the final databases: scan shift through every chain, the four-state reset
run and BIST over all 28 macros (29 of 29 sessions) pass on the final
netlists; the SLVT share is 0.5% (slice) and 0.4% (top); the floorplan
check reads 62.2% (slice) and 66.7% (top) of the free rows against 54%
and 52%, and three slice nets with M1 to M4 wires in the keep-out.

Flat timing (``scripts/flat_timing``, both final netlists, each slice copy
by ``read_spef -path``) first stopped on missing files: the script looked
for ``slow.spef`` and ``fast.spef`` where the sign-off run writes
``SS.spef`` and ``FF.spef``, and now reads those. It then read, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func, slow
     - -944.3
     - -116,541
     - -92.3
     - -7,391
   * - func, fast
     - -493.9
     - -4,896
     - -116.5
     - -29,785
   * - shift, slow
     - +5,150.0
     - 0
     - -54.2
     - -217
   * - shift, fast
     - +5,340.8
     - 0
     - -68.9
     - -2,639

The worst setup path runs from the distributor's close-base register into
slice 2. The stage that ends at the slice's first hold buffer behind the
port takes 1,566 ps, and it holds the top's route from the distributor's
inverter to the slice pin. Flat timing reads worse than the top's run on
the slice views (-669 ps), where that load sits inside the slice's view.

Causes found in the r11 databases
=================================

Two analyses of the r11 databases (single-threaded OpenROAD sessions on
copies, no flow stage rerun) give the changes for the next pass.

Slice east strip. The 12 um of rows between the staging SRAM's pin edge
and the slice's east edge hold 4,210 cells at 75% density (89% at x 140 to
148, y 10 to 30), 1,444 of them hold buffers. All 312 violations below
y 50 in the iteration-5 report lie at x 142 to 148, against the port
wall, and none within 7.5 um of the SRAM pins, every one of which had an
access point. The response pins (y 1 to 26) sit opposite the SRAM's read
data and the payload pins opposite its write data, so the two flows cross
the strip. 1,056 hold buffers follow input ports, because the ports' minimum
input delay is 0 and the port registers are clocked 42 ps after the mean
arrival at the fast corner. A repair with a 30 ps minimum delay needed 147
there instead of about 1,145. Changes for the next slice run:

.. list-table::
   :header-rows: 1

   * - change
     - expected effect
   * - strip widened from 14 to 20 um (staging SRAM 6 um west)
     - strip density about 44% with the next change
   * - response pins opposite the SRAM's write data, payload pins opposite
       its read data
     - a response bit's travel in y from 13.4 to about 3 um
   * - minimum input delay of the core_clk inputs set from the top's
       launching register (clock to output about 32 ps at the fast corner)
     - about 1,000 fewer hold buffers, 700 of them in the strip
   * - global-route reserve 0.35, 0.30, 0.10, 0.05 on M2 to M5
     - M2 demand 19% and M3 10% lower in a trial global route, no overflow

Top clock tree. ``report_clock_skew``'s 425 ps compares a register with a
slice clock pin and leaves out the slice's own 297 ps insertion. Over the
top's registers, arrivals at the slow corner spread over 138 ps (ungated
584 to 717 ps, gated 593 to 722 ps), and the slices' registers sit at 604
to 610 ps. The tree builder put all 130 clock gates on the macro tree and
balanced them with chains of 7 to 10 delay buffers, which leaves their
inputs 128 ps apart. After the repair, 171 hold misses remain at the slow
corner and 349 at the fast one, and every one of the 200 worst is a scan-in
pin of a register whose scan predecessor sits on another clock branch. No
scan link inside one gate's branch failed before repair (0 of 1,814),
while 3,503 of 4,529 links across branches came within 10 ps. Eleven
trial trees (``-balance_levels``, buffer distance, clustering, moved gate
inputs, delay on early branches) did not narrow the spread without adding
misses. The change for the next top run is to stitch the chains by clock
branch (each gate's registers together, in placement order within the
group), which the link counts put at about 1,200 scan hold buffers
instead of 5,438. It is an estimate from counts, not from a stitched run.
