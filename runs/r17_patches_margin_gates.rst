.. ---------------------------------------------------------------------
.. r17_patches_margin_gates.rst  Router patches, slice margin, top gates
.. ---------------------------------------------------------------------

=====================================================
r17 Router Patches Kept, Slice Margin, Top Gate Delay
=====================================================

Cause of the slice's deck and routing-check markers
===================================================

Run r15's slice route left 5 router violations, yet sign-off's deck read
9,281 V1 end-cap (``V1.M2.EN.2``) and 1,796 corner-spacing markers, its
routing check 17,588 minimum-area and 7,282 corner-spacing markers, and
its LVS 7 M2 pieces of the database missing from the GDS. Counted on
r15's databases (patch rectangles in the routed wires, ``dbWireDecoder``):

=====================  ========
database               patches
=====================  ========
``5_2_route.odb``        64,900
``5_3_fillcell.odb``     64,900
``5_route.odb``               0
``6_final.odb``               0
=====================  ========

The eco stage, in its report-only pass, extracted the routed wires and
then wrote ``5_route.odb``; OpenRCX's ``extract_parasitics`` orders every
wire again and drops the router's patches (64,900 before, 0 after, on
``5_3_fillcell.odb`` in a session of its own). A V1 under a stacked V2
then has only the vias' 5 nm M2 end caps, which the deck's end-cap rule
does not accept, and the M2 pad is under the minimum area; the patches
were the router's fix for both.

Change (commit ``984e08e``): ``eco.tcl`` extracts in a session of its own
on a copy of the database and reads its SPEF; the stage counts the
patches and fails if a pass that changed nothing changed their count.

Result on r15's route, eco stage (report only) and final stage run again
with the change, then ``signoff run --only drc,routing,lvs`` (4 cores):

* drc: every rule passes (the item fails only on the pending row that
  no longer has a miss under it); the 12 rules that stock blocks also
  break are not judged, as before.
* lvs: every item passes, the missing M2 pieces included.
* routing: the 5 violations of the router at the keep-out's west edge
  (4 shorts and 1 spacing marker against its obstruction on M4) and
  nothing else.

Slice margin and the top's channel
==================================

The routed r15 slice ran signal wires in its 1.08 um margins (about
4.3 mm of route within 1.08 um of the north and south edges, read from
``6_final.def``), and its abstract, the bounding box of every shape, took
y 0.091 to 100.301 um, against 1.057 to 99.383 on the tree database. The
top's global route on it left 3,841 overflow in the 9.72 um channel (36
on the tree views).

Trial global routes on r15's tree database (first route only, no repair,
6 threads, the slice's layers and reserve):

=====================================================  ========  ===========================
obstruction on M1-M5                                   overflow  M1-M4 guides in the keep-out
=====================================================  ========  ===========================
none (r15's global-route stage)                     17        75 on 28 nets
north and south margins                                821       149 on 50 nets
north and south margins, keep-out widened one cell     943       140 on 34 nets
north margin                                           30        83 on 31 nets
north margin, keep-out widened one cell                140       133 on 34 nets
=====================================================  ========  ===========================

Blocking both margins took 2.5% of the route resources from a slice
whose global route stands near its limit; the overflow spread over the
middle of the south half. The top mirrors the slices so that each one's
local north edge faces the channel and its south edge the die's edge,
so only the north margin is blocked (``route_guards.tcl``, from the
global route on), and ``write_views.tcl`` leaves those obstructions out
of the abstract, which then shows the shapes alone. Widening the
keep-out's obstruction by one global-route cell for the global route
alone (into its cell-free halo) did not keep guides out of it and raised
the overflow, so it was not taken: the keep-out edge stays open.

Top clock gates
===============

On the tree database of r15's top trial (slice tree views), the 130
clock gates' 4,554 registers came 21 to 62 ps before the 1,791 free
registers at the fast corner (placement estimate, early arrivals), and
the repair at that trial's global route left 15 hold misses from gated
to free registers, worst -47.4 ps at
``u_reorder_window/u_slot_valid/quarter_valid_q[60]`` (launch clock 264.7
ps behind its gate, capture 392.3 ps on the free tree). The tree builder
balances each gate as one sink and builds the gate's own tree afterwards.

``balance_cts_top.tcl`` (commit ``3a308f4``), called in
``post_cts_top.tcl``, puts BUFx4 stages ahead of each gate's clock input,
one a round, while the larger of its registers' gaps to the free mean at
the two corners shrinks. On that tree database: 284 stages in 61 s, the
worst gap from 71.4 to 26.4 ps; the slow-corner gaps end within -1.1 to
+16.6 ps and the fast-corner ones 7 to 26 ps early, since a buffer stage
shrinks less from slow to fast than the free tree's wires do.

Eco stage: repair and a route of the whole block
================================================

The eco stage held every unchanged net as special wiring while it routed
the changed ones. The held copies are built from the wires' paths, which
leave out the router's patches: with the repair on r15's slice, 9,785
violations after the first iteration; rerouting only the 5 leftover nets,
68 (the counts of the r12 and r15 trials, 4,952 and 68, had the same
cause, since the extraction then dropped every patch as well). Commit
``8c78163`` adds ``PGE_ECO_HOLD=0``: after the repair, the changed nets
lose their wires and the whole block goes through one detailed route
that starts from the routed wires.

Trial on r15's slice (``5_3_fillcell.odb``), repair on, whole-block
route, 4 threads, 4 iterations, then the final stage and
``signoff run --only slack,electrical,clocks``:

* Repair: 13 buffers on 34 slew violations, 250 setup endpoints (259
  cells resized, 193 of them a threshold-voltage swap, 8 buffers), 35
  hold buffers; 123 cells changed, 344 nets rerouted.
* Route: 3,485, 496, 295, 35, 10 violations after iterations 0 to 4
  (about 8 minutes and 14 GB an iteration); 13 at the end with the 3
  left at the keep-out on nets that were not rerouted (r15: 5).
* Flow's view on the extracted wires: setup -37.7 to -22.5 ps (one
  endpoint), slew misses 124 to 50, hold +5.6 to +9.2 ps.
* Sign-off: every internal setup path met; the ``bist_fail`` output
  -15.7 ps (r15 -31.0); slew 50 pins at SS, 26 at TT, 25 at FF (r15 124,
  26, 25), worst ``u_bucket_store/g_bank[3].u_ram/_151_/A2`` at 0.426 ns
  unchanged, behind a BUFx2 that the repair did not resize; hold met
  (+10.0 ps); clock slew 99.0 ps at TT on ``u_drainer/base_q[12]``.

The slice of this run keeps the eco stage to reports: the top is built
on the slice's final views, so the slice had to be final before the top
started, and the whole-block route added violations that its four
iterations did not clear.

Slice r17
=========

Restarted from r15's tree database (same stage keys up to the tree), with
the north margin blocked, a 20% slew margin at the global route, and the
eco stage that keeps the patches (report only). Commit ``8c78163``
(flow), eight threads, ``make flow-slice-views``.

* Global route: 33 overflow before repair (r15: 17), 5 obstructions in
  the north margin on M1-M5. Repair: 120 slew violations found with the
  margin, 216 buffers on 112 nets; setup -27.9 to +20.4 ps (15
  endpoints); 279 hold buffers on 280 endpoints (delay cells; r15: 333).
  End of stage: setup +18.3 ps, hold +9.6 ps, 10 slew misses left
  (global-route parasitics), 37,942 instances.
* Detailed route: 22,316, 6,902, 5,996, 1,008, 493 violations after
  iterations 0 to 4, 66 at iteration 11, 23 from iteration 19, 19 from
  iteration 25 to the end after iteration 34 (1 h 36 min, peak 16.1 GB).
  All 19 lie at the keep-out: 9 shorts and 5 spacing markers on M2 to
  M4 at its south-west corner (x 124.8 to 126.9 um, y 69.1 to 81.1 um,
  most on its obstruction's edges x = 125.4 um and y = 71.25 um), 4
  end-of-line markers of one pair of nets at (124.47, 70.58), and one
  spacing marker at its north edge (135.18, 96.90). r15 ended with 5
  there.
* Eco stage (report only): 65,315 patches kept; setup -10.1 ps (TNS
  -11.9 ps), hold +5.6 ps, 33 slew misses on the extracted wires.
* Views: clock tree path 245.9 to 282.7 ps slow, 155.0 to 176.9 ps
  fast, 188.6 to 216.0 ps typical; the abstract's obstruction covers y
  0.091 to 99.383 um (r15's routed slice: 0.091 to 100.301), with the
  margin's 5 obstructions left out.

Full sign-off run (``signoff run signoff/pge_slice.toml -j 6``), verdict
FAIL, 21 checks passed:

=============  ==========================================================
check          result
=============  ==========================================================
drc            every rule passes (fails only on the pending row, removed)
lvs            3 shorts (net5675 to scan_in_buffered_3 and net5684 to
               net6525 on M3, VDD to u_wait_queue/net5364 on M4), all
               route violations at the keep-out; opens pass
routing        the route's markers at the keep-out and nothing else
slack          setup -10.1 ps at SS, 2 of 11,526 endpoints (-12 ps in
               all), worst ``u_wait_queue/read_ptr_q[4]`` to
               ``head_entry[32]``; every output met; hold +5.6 ps (FF)
electrical     33 slew misses at SS, 8 at TT, 7 at FF, worst
               ``u_extractor/_2867_/B`` 0.550 ns; no capacitance miss
clocks         84.5 ps of clock slew at TT on ``u_drainer/base_q[12]``;
               port registers within 50 ps of the mean (r15: 66 ps)
ir             VDD 0.431% at (147.69, 24.57), VSS 0.409% at (65.394,
               41.58), against 0.4% each
record         runs/signoff.csv still holds r12's figures
=============  ==========================================================

Figures: cell area 5,001.4 um2, wire 307,720 um, power 34.8 mW (timing
and power estimates: typical-only SRAM views). Floorplan check on
``6_final.odb``: utilization 58.7%, two nets with M1-M4 wires in the
keep-out (``net6552``, ``u_wait_queue/net5310``); SLVT 4.2%.

Top r17 on the r17 slice's views
================================

``make flow-top-grt`` then ``make flow-top-final`` (commit ``3a308f4``
and later flow, eight threads up to the global route, the detailed
route at fourteen alone on the machine), from the floorplan on the
slice's final views.

* Tree: 130 clock gates moved to their registers' centre; three
  free-tree drivers moved up a level (leaves 36 to 60 ps late, then
  -16.5 to 31.7 ps); the gate balancing put 91 BUFx4 stages ahead of
  the gates, worst gate gap 44.5 ps before and 22.3 ps after (placement
  estimate); the slice branch came 27.0 ps early at the slow corner and
  23.7 ps late at the fast one against the top registers' mean of
  542.0 ps, with 3 delay stages on the top side. After the repair:
  setup -52.6 ps (9 endpoints; repair margin 90 ps), hold -17.1 ps
  (``u_pair_input/in_cfg``, the worst at the start -96.1 ps on the
  reset synchronizer's second stage), 403 hold buffers, all delay cells
  (r15's trial on the slice's tree views: 1,986).
* Global route: 85 overflow before repair (M2 41, M4 18, M3 12, M6 9;
  r15's trial on the routed r15 slice's views: 3,841, on its tree
  views: 36), 17 minutes. Repair: setup met from 260 endpoints, hold
  from 779 endpoints (-36.8 ps, TNS -2,563 ps) to -14.6 ps, 143 more
  hold buffers (546 in all). End of stage: setup +14.3 ps, hold -14.2
  ps (TNS -15.3 ps, ``u_reorder_window/u_slot_valid/quarter_valid_q``),
  8 slew misses (global-route parasitics), 37,298 instances.
* Detailed route (14 threads, ended after iteration 6 for run time):
  24,401, 6,549, 5,519, 1,136, 539, 277, 214 violations after iterations
  0 to 6 (4.7 minutes for the first, 17.4 GB peak; r12 at 7 threads: 22
  to 33 minutes an iteration). 158 of the 214 lie in the 20 um square at
  x 140 to 160, y 100 to 120 um, where the channel meets the spine, and
  32 at the channel's west end; by kind, M4 end-of-line keep-out 37, M2
  shorts 35, M4 shorts 26, M3 shorts 20.
* Eco stage, first pass (repair with the tree's 90 ps setup margin,
  then a route of the whole block, 8 iterations, 14 threads): before,
  on the extracted wires, setup -32.4 ps (TNS -222.4), hold -27.5 ps
  (TNS -587.0, gated ``bit_q`` registers launching at 281.8 ps into
  ``quarter_valid_q`` at 397.0 ps on the free tree, fast corner), 11
  slew misses. The repair resized 375 cells (325 threshold-voltage
  swaps) for 313 setup endpoints, but its hold pass inserted 5 buffers
  for 487 endpoints (RSZ-0064). 465 cells changed, 933 nets rerouted;
  the whole block's route went 3,785, 563, 497, 242, ..., 163, 153
  violations. After: setup +40.4 ps, hold -25.5 ps (TNS -624.1), 3 slew
  misses. The pass was stopped before the final stage and run again
  without the setup margin.
* Eco stage, second pass (commit of ``SETUP_SLACK_MARGIN=0`` in the
  top's eco settings): the hold pass took hold from -27.5 ps (TNS
  -587.0) to -11.1 ps (TNS -25.9) with 62 resized cells and 2 buffers
  (RSZ-0064 still); 338 cells changed, 665 nets rerouted; the whole
  block's route went 1,768, ..., 306, 236, 209, 181, 165, 141, 106
  violations. After, on the extracted wires: setup -6.5 ps (TNS -6.7),
  hold -10.7 ps (TNS -36.3), 3 slew misses; 66,692 patches written. The
  stage's line "violations before 214, after 320" adds the route
  stage's 214 to the whole block's 106, which already holds them; the
  count that stands is 106.
* Final: utilization 62.8% of the free rows (floorplan check; r12
  66.7%), SLVT 3.3%.

The gate balancing works on each gate's mean against the free tree's
mean with the placement estimate. On the routed wires at the fast
corner, the worst hold pair still had its gated launch register at
281.8 ps and its free capture register at 397.0 ps.

Top sign-off run (``signoff run signoff/pge_top.toml -j 8``) on the
final database of commit ``033985b``:

=============  ==========================================================
check          result
=============  ==========================================================
macros         passes: the top is built on the slice's final views (the
               pending row is removed)
ir             passes at both rails (r12: VSS 2.03%; the pending row is
               removed)
slack          setup -6.5 ps at SS on 1 of 15,633 endpoints
               (``fetch_row_q[3]`` to ``quarter_valid_q[3]``); the
               ``scan_out`` outputs in mode func miss by up to 116.6 ps
               (10 of 154 outputs, -526 ps in all; 1.3 ps at TT); hold
               -10.7 ps at FF on 11 endpoints (gated ``bit_q`` to
               ``quarter_valid_q``), in both modes
electrical     3 slew misses at SS, worst ``place10183/Y`` 0.339 ns
clocks         port registers up to 58.6 ps from the mean at FF (58 of
               778 over 50 ps), 54.5 ps at SS and 57.6 ps at TT (one
               each), worst ``u_reorder_window/u_slot_valid/set_q[2]``;
               clock slew passes
lvs            14 shorts of the route violations
routing        107 markers: the router's violations at the channel's
               ends and nothing else
=============  ==========================================================

Passed as well: lock, placement, size, grid, structure, design, equiv,
parasitics, corners, crossings, bench, power, coverage, rtl,
exceptions, constrained, sdc, gatesim.

Project checks on the final databases:

* ``make netsim``: scan shift passes through every chain, the slice's 8
  alone and the top's 40 (its own 8 and the slices' 32), the four-state reset run passes, BIST 29
  of 29 sessions pass over all 28 macros.
* ``scripts/flat_timing`` on the two sign-off runs: func slow setup
  -104.7 ps (TNS -566.8 ps; a slice's BIST address register through its
  last scan flop to ``scan_out[14]``), func fast hold -10.7 ps (TNS
  -13.9 ps); shift met at both corners (hold +21.2 and +4.1 ps).
* Floorplan check: top utilization 62.8%; SLVT 3.3%.

The run's verdict was FAIL with 20 checks passed; macros and ir failed
only on their pending rows, which had no miss left under them and are
removed. drc: 22 markers in 4 rules of the route violations (154 of 770
windows): M4.S.1 10 and M4.S.2 2 at x 149.3 to 151.5 um, y 99.6 to 110.2
um, V5.S.1-2-3 2 there, and M4.AUX.3 (M4 may not bend) 8 at the west
edge, x 0.25 to 0.35 um, y 105 to 107 um, beside the ``pair_data`` pins.
ir: VDD 1.31% at ``register_file_clock_2``, VSS 1.25% (estimates).
Figures: cell area 5,385.9 um2, wire 443,858 um, power 71.9 mW, clock
skew 80.3 ps, worst clock slew 46.0 ps (estimates: typical-only SRAM and
register file views).

Next
====

* Slice keep-out edge: the detailed router's obstruction at the
  keep-out's own edge, 0.34 um inside the global route's, so that the
  wires that come down from M5 in the obstruction's first route cell
  have room to turn; judged on the global route's guides and the first
  route iterations.
* Slice: the eco stage's repair with a route of the whole block, and
  the one clock pin's slew (``u_drainer/base_q[12]``), before the views
  are written; then the top again on them.
* Top: the detailed route uncapped; the gated registers of
  ``u_slot_valid`` balanced on routed or global-route parasitics rather
  than the placement estimate; the ``scan_out`` outputs' budget in mode
  func read against the slices' last scan flops.
