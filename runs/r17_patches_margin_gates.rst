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
