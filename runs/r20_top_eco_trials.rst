.. ---------------------------------------------------------------------
.. r20_top_eco_trials.rst  Run r20: the top's scan_in paths, eco route
.. and port registers
.. ---------------------------------------------------------------------

=====================================================
Run r20: top eco route, scan_in timing, port registers
=====================================================

Aim: close the top's open rows of run r19 (setup on the ``scan_in`` paths
into the slices and a few ps elsewhere, port skew in the output stage, the
eco stage's 229 route violations and 8 LVS shorts, one slew pin) on the
signed-off r19b slice.

Changes
=======

* ``pge_top.ports.sdc``: the flow's constraints time ``scan_in`` on
  ``core_clk`` as well as on ``scan_clk``, as mode func does. Run r19's
  worst path, ``scan_in[26]`` to ``u_slice3/scan_in[2]``, missed by
  92.9 ps at sign-off through three BUFx2 and BUFx3 stages that no repair
  had seen.
* ``flow.mk``: a level's stage keys hash its own constraint files and the
  shared ones only. The edit above, to the top's port file, had started
  the slice again from its floorplan (stopped in its detailed route; the
  r19a stages and r19b's ``5_route.odb`` were copied back from the copy of
  the build on which r19b had been made, the keys set to the new inputs,
  and the final stage and views made again). A fourth sign-off run of the
  slice on the remade final stage gave **SIGNOFF PASS pge_slice: 29
  passed** with r19b's figures (setup +39.2 ps, hold +10.1 ps).
* ``eco.tcl``: the guarded layers come from ``PGE_ECO_EDGE_GUARDS`` (the
  slice keeps M5, the top has none); a net named by RSZ-0074 is set
  dont_touch and the setup repair runs again; port registers can be sent
  to the nearest leaf within a radius whose registers lie within a target
  of the mean (``PGE_ECO_PORT_LEAVES``, the top 60 um, three a leaf,
  20 ps).
* ``pge_top/route.mk``: no edge guards, up to 14 route iterations.

Trials on r19's routed top database
===================================

Both on a copy of r19's ``5_3_fillcell.odb`` with r19b's slice views, the
eco stage of this run's scripts at one pass. Before, on the constraints
read on the extracted wires: setup -93.4 ps (TNS -439.4), hold -25.8 ps
(TNS -465.3), 1 slew miss; the ``scan_in`` paths now show in the flow.

t1 (six threads), port leaves and no edge guards
   Port registers still over 40 ps after the leaf moves got a leaf buffer
   of their own, driven two levels up, kept where the placement estimate
   showed their gap shrink: 5 kept (``clknet_leaf_86_clk_regs``'s 11
   registers 61.5 to 26.4 ps on the estimate), 15 taken out again (76 ps
   on the estimate). The setup repair stopped on GRT-0703 (a slice pin
   that no route segment reached) at its first move, with and without
   buffering. The route of 512 nets: 1,094, 112, 93, 38, 33, 33, 7, 4, 4
   violations in nine iterations. After, on the extracted wires: setup
   -51.4 ps (TNS -2,374.7), hold -26.7 ps, 3 slew misses. A probe of the
   port registers on the extracted wires read ``port_leaf_17``'s
   registers 52 to 60 ps from the mean, where the estimate had read
   26.4 ps.

   Diagnosis, from the arrivals on r19's final database read on its
   extracted wires and then on the placement estimate: the upper tree
   agrees within 10 ps, but the long clock nets at the output stage read
   19 to 75 ps later on the estimate (``clkbuf_3_4_0_clk_regs`` 496 and
   515 ps, ``clkbuf_leaf_94_clk_regs`` 567 and 639 ps). Any clock change
   that the eco stage judges on the estimate of the nets it changes is
   therefore misjudged there. The port leaves were dropped.

t2 (five threads), incremental global route started after the repairs
   The setup repair ran to its end (-93.4 to -25.4 ps; 12 buffers
   removed, 6 cells swapped to a faster threshold voltage) and the hold
   repair to +6.8 ps, and the route of 513 nets went to 2 violations in
   nine iterations. The stage then stopped: 243 nets were left without
   wires. A test on the same database (30 nets, wires destroyed and guides
   cleared, then cells moved and moved back, or pins disconnected and
   connected again, before or after ``global_route -start_incremental``)
   gave none of them a guide: the incremental global route routes only
   the nets that the repairs change while it runs. The late start was
   dropped.

Port registers within reach: on r19's final database, 187 port
registers lay over 45 ps from the mean; 111 of them had a leaf under
25 ps within 40 um and all of them within 60 um. The stage's choice of
the leaf nearest the mean filled those leaves first (three a leaf), and
left the rest with no nearer leaf; the top now takes the nearest leaf
under 20 ps within 60 um.

Top r20
=======

``make flow-top-final`` from the floorplan on r19b's slice views, eight
threads, the detailed route at fourteen. The make was stopped once its
route stage had ended and called again, so that the eco stage took the
settings above (the make had read them at its start); the slice's eco,
final and views keys were set to the new ``eco.tcl``, whose path for the
slice is unchanged (M5 guards by default; the setup repair's wrapper
changes nothing when the repair ends without an error, as the slice's
did).

* Tree (12 minutes): slices 19.8 ps early at SS and 36.4 ps early at FF
  against the top registers, four delay stages on the top side (r19: 15.1
  ps early at SS and 37.5 ps late at FF). With the slices early at FF as
  well, the hold repair after the tree found 1,491 endpoints (-82.7 ps,
  TNS -32,609 ps; the worst at the reset synchronizer, the reorder
  window's register files and ``u_response_fanout``'s registers, which
  take the slices' responses) and inserted 1,708 buffers (r19: 45); the
  slices' early arrival at FF is the likely cause, not yet shown path by
  path. Setup before the repair -238.6 ps.
* Global route (17.5 minutes): 126 overflow (M2 51, M4 25, M3 23, M6 20,
  M5 5, M7 2; r19 100); its repair left setup at -24.4 ps (with its 20 ps
  margin) on ``u_slice3/scan_in[2]``, 3 more hold buffers.
* Detailed route (69 minutes, 20.9 GB): 26,617, 7,923, 6,847, 1,585, 913,
  714, 561, 384, 331, 164, 109, 90, 77, 77, 25, ... 19, 17, 17 violations
  after 30 iterations (r19: 2), shorts and spacing at the west slices'
  east edges.
* Eco stage (one pass, fourteen threads): before, setup -60.6 ps (TNS
  -367.3), hold -12.8 ps (TNS -618.0), 11 slew misses. 1 clock driver
  sized; 2 buffers sized for slew, 9 pins left (eight loads of
  ``u_scatter_crossbar/wire14074``, a BUFx16f already). No port register
  moved: none of the 268 over 45 ps had a leaf of its root within 60 um
  under 20 ps. The setup repair ran to its end without an error this time
  (-60.6 to -11.3 ps on the estimate; 31 cells sized, 1 cloned), the hold
  repair to -1.3 ps with 1 buffer, and 1 more buffer ahead of a single pin.
  Route of 744 nets: 1,849, 254, 154, 68, 43, 30, 29, 29, 13, 13, 13, 12,
  12, 12 violations in 14 iterations. After: setup -12.3 ps (TNS -263.4),
  hold -0.8 ps, 14 slew misses.

Top sign-off run (``signoff run signoff/pge_top.toml -j 10``, commit
``e5daecf``), verdict **SIGNOFF OPEN pge_top (not signed off): 24 passed;
open: routing, lvs, slack, clocks, electrical, record**:

=============  ==========================================================
check          result (r19)
=============  ==========================================================
slack          setup -13.2 ps at SS on 37 endpoints, ``payload_ready``
               into the output stage and ``scan_in[26]`` to
               ``u_slice3/scan_in[2]`` at -12.3 ps (-92.9 ps); hold
               +2.2 ps at FF (+2.2), both modes
clocks         port skew met at SS, 51.8 ps at TT and 59.3 ps at FF
               (60.4 at TT); clock slew 89.7 ps at TT on 8 pins in
               ``u_scatter_crossbar`` (53.0)
electrical     14 pins over 0.32 ns at SS, all loads of
               ``u_scatter_crossbar/wire14074`` and its branch (1)
routing        12 markers at the west slices' east edges (16)
lvs            1 short, VDD to two signal nets on V6 (8)
drc, ir        pass; IR 1.64% VDD, 1.77% VSS at peak
levels         pass: the merged slice GDS is the signed-off one
record         runs/signoff.csv still holds r12's top figures
=============  ==========================================================

The slice's fourth sign-off run (on the final stage remade at 22:23) gave
SIGNOFF PASS with r19b's figures before the top's run read its report.

Own scripts on the final databases: floorplan check passes at both levels
(utilization 58.9% and 63.5%, reported only), SLVT 4.9% and 4.1%,
``make netsim`` passes (every chain shifts, the four-state reset, BIST 29
of 29 sessions). Flat timing (``make flat-timing``) fails: func setup
-52.7 ps at SS (TNS -975.1 ps) from ``scan_in[26]`` through
``u_slice3``'s shift-mode hold buffers to its first scan flop, func hold
-3.7 ps at FF at the ``scan_out[33]`` output; shift met at both corners.

Hand-off: ``make views`` wrote both levels' views, ``make ir-report``
passes at 1.25 times peak (below), ``make timing`` wrote the level and
flat timing of the views, ``make handoff-pictures PICTURE_RUN=r20`` drew
the IR map. The routed picture is ``doc/images/pge_top_r20_routed.png``:
the output stage (light green) sits at the east end of the channel, the
far end of the clock tree's branch whose long wires make it late.

IR drop at 1.25 times peak (``build/handoff/ir_report.txt``, estimates on
the SRAMs' typical-only views)::

    level      rail  peak mV  peak %  x1.25 mV  x1.25 %  worst node
    pge_top    VDD     11.47   1.639     14.34    2.049  u_slice1 (74.736, 161.103)
    pge_top    VSS     12.41   1.773     15.51    2.216  clkbuf_2_3_0_clk_regs (194.130, 210.060)
    pge_slice  VDD      1.93   0.276      2.41    0.345  clkbuf_5_19_0_clk_regs (129.330, 50.490)
    pge_slice  VSS      2.22   0.317      2.78    0.397  clkbuf_5_18_0_clk_regs (129.330, 50.220)

    slice sums: VDD 2.110% to 2.394%, VSS 2.069% to 2.374%, all within 3.0%

Timing of the hand-off views (``make timing``, ``scripts/timing_excerpt build/timing``;
estimates on the SRAMs' typical-only views)::

    Setup and hold on the final extracted wires (ps)

    level      mode   corner  setup WNS          TNS   ends  hold WNS        TNS   ends
    pge_slice  func   SS           39.2          0.0      0      24.3        0.0      0
    pge_slice  func   FF          153.1          0.0      0      10.1        0.0      0
    pge_slice  shift  SS         5639.8          0.0      0      28.2        0.0      0
    pge_slice  shift  FF         5795.0          0.0      0      10.1        0.0      0
    pge_top    func   SS          -13.2       -295.7     37      14.5        0.0      0
    pge_top    func   FF          181.1          0.0      0       2.2        0.0      0
    pge_top    shift  SS         5433.6          0.0      0      32.3        0.0      0
    pge_top    shift  FF         5663.6          0.0      0      10.2        0.0      0
    flat       func   SS          -52.7       -975.1             26.3        0.0
    flat       func   FF          147.2          0.0             -3.7       -3.7
    flat       shift  SS         5423.3          0.0             28.2        0.0
    flat       shift  FF         5640.8          0.0              6.0        0.0



t3 (twelve threads, after r20), a route-only pass on r20's eco output
   The eco stage on r20's routed database with its repair off, routing
   again the 4 nets of its 12 violations, up to 30 iterations: 197, 35,
   19, 19, 11, 11, 8, ... 6, ..., 9, 8 violations. Left: 8 shorts, all of
   ``u_output_stage/net10537``, 6 with ``u_slice0``'s obstruction and 2
   with VSS. A second pass of the same kind does not clear the slices'
   edges; the net's route into the slice's edge has to change first.

Next
====

* Top tree: judge the output stage's branch on wire figures that match
  the extraction (the clock nets' estimate reads up to 75 ps late there),
  or give the east end of the channel its own branch from the root; then
  the port skew at TT and FF and the payload_ready paths follow.
* Top eco: a second, route-only pass for the nets at the slices' edges,
  and a split of ``u_scatter_crossbar/wire14074``'s net.
* The slices come early at FF against the top since the r19b views, and
  the tree stage's hold repair now inserts 1,708 buffers: balance the
  slice branch for hold at FF first.
