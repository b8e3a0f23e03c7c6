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
