.. ---------------------------------------------------------------------
.. r21_top_eco_structure.rst  Runs r21 and r21b: the top's eco passes
.. ---------------------------------------------------------------------

=======================================================
Runs r21 and r21b: structure pass in the top's eco stage
=======================================================

Aim: close the rows that run r20 left at the top with the eco stage alone,
on r20's routed database (``5_3_fillcell.odb``, commit ``e5daecf``) and the
signed-off r19b slice. Nothing before the eco stage was run again.

Causes read on r20
==================

The probes read r20's final database on sign-off's extracted wires
(``SS.spef`` and ``FF.spef``).

* Port skew. The output stage's 271 port registers lie in the gap between
  the east slices (x 300 to 343 um, y 102 to 109 um) and came 21 to 59 ps
  after the mean of all registers at FF, every other port register within
  16 ps of it. Their clock runs from ``clkbuf_2_2_0_clk_regs`` at
  (183, 142) um over 130 um of M4 and M5 to the repeater ``wire12195`` at
  (279, 106) um, 76 ps at FF, then 49 ps more to the leaves.
* Clock slew. The leaf ``clkbuf_2_0__f_u_scatter_crossbar/g_write[3].gclk``
  (BUFx16f) stood 40 um from its nine registers at (166, 80) um.
* Slew. ``u_scatter_crossbar/wire14074`` (BUFx16f) stood 14 um from its
  driver and 92 um from its eight loads.
* Routes. The global route of ``u_output_stage/net10537``, from the
  distributor's buffer in the gap between the west slices (80, 101) um to
  the channel at (151, 73) um, crossed ``u_slice0``'s north-east corner on
  M2 to M6, through routing cells under the slice's obstruction, and came
  down from M7 onto the slice's VDD pin at (144.5, 92.8) um. An
  incremental global route does not route it again: it reroutes only nets
  whose pins move, and a net that is disconnected and connected again kept
  its guides in a test.
* Setup. The ``payload_ready`` paths carry HB4xp67 delay cells for hold
  (two of 105 and 138 ps at SS on the worst), needed since the output
  stage's clock comes late.

Changes
=======

``eco.tcl`` gained a structure pass and steps that the top's settings
switch on (``pge_top/route.mk``); the slice's eco stage runs as before.

* ``PGE_ECO_FIRST_PASS=structure``: the first pass changes structure alone
  on the route stage's extracted wires, and the repair waits for the next
  pass, which reads the new structure's extracted wires.
* ``PGE_ECO_CLOCK_REPEATERS=40/40``: a BUFx24 repeater midway on each
  clock wire of over 40 ps (SS) on the way to a port register over 40 ps
  late. Three went on ``clknet_2_2_0_clk_regs`` (65.3, 62.0 and 57.4 ps).
* ``PGE_ECO_LEAF_MOVES=60/15``: leaf buffers whose registers see over
  60 ps of clock slew at SS move to their registers when over 15 um away.
* ``PGE_ECO_SLEW_MOVES=5``: buffers of x12 and up that drive a slew miss
  move midway between their driver and their loads.
* ``PGE_ECO_SPLITS``: ``u_output_stage/net10537`` gets a BUFx6f at the
  mouth of the gap between the west slices (151, 105) um.
* ``PGE_ECO_DELAY_CELL_MARGIN=10``: delay cells on failing setup paths come
  out where the hold slack through them, less their delay at FF, stays
  over 10 ps. ``remove_buffers`` inside the incremental global route stops
  on GRT-0703, so the cell is taken out by the database.
* ``PGE_ECO_PASS_SESSIONS=1``: each pass after the first runs in an
  OpenROAD session of its own, on the database that the earlier one wrote.
  The first try of r21 ran both passes in one session, and the second
  pass's detailed route stopped at its start with a segmentation fault in
  pin access (``FlexGCWorker::Impl::initDesign``).

Run r21 (commit ``39b1c87``)
============================

First pass: the route of 21 nets (8 of them from the route stage's 14
violations) went 682, 113, 43, 28, 28, 9, 9, 8, 8, 6, 6, 4, 4, 4
violations in 14 iterations; the shorts of ``net10537`` were gone. On the
extracted wires: setup -51.9 ps (TNS -294.2), hold -10.5 ps, 1 slew miss;
the worst path was new, ``u_reorder_window/u_slot_valid``'s
``fetch_row_q`` into ``quarter_valid_q``, whose capture leaves hang on one
of the new repeaters. Second pass: 16 of 29 delay cells came out (all in
``u_slot_valid``), the setup repair ended at -11.3 ps on its estimate, 5
hold buffers went in, and the route of 674 nets ended with the same 4
violations. The stage's last extraction read setup -11.3 ps (TNS -68.2),
hold +0.4 ps.

The first sign-off run (``--record``, which wrote r21's figures to
``runs/signoff.csv``) failed on two rows of ``signoff/pending`` under
which nothing failed any more (LVS and the record). With them taken out,
the second ends in **SIGNOFF OPEN pge_top: 26 passed; open: routing,
slack, clocks, electrical** (``build/signoff-full/pge_top``). Against
r20:

.. list-table::
   :header-rows: 1

   * - check
     - r20
     - r21
   * - setup, SS
     - -13.2 ps, 37 endpoints
     - -12.5 ps, 14 endpoints (``scan_in[26]``, ``scan_in[24]``, ``payload_ready`` -9.5)
   * - hold, FF
     - +2.2 ps
     - +2.4 ps
   * - port skew SS / TT / FF
     - 42.9 / 51.8 / 59.3 ps
     - 53.1 / 56.8 / 59.3 ps
   * - clock slew, TT
     - 89.7 ps, 8 pins
     - 55.0 ps, met
   * - slew, SS
     - 14 pins, 0.362 ns
     - 1 pin, ``u_distributor/_2779_/Y`` 0.344 ns
   * - routing markers / LVS shorts
     - 12 / 1
     - 4 spacing markers / 0
   * - DRC, IR
     - pass, 1.64% / 1.77%
     - pass, pass

The four markers are spacing between wires on the M5 track beside a
slice's edge and the slice: ``net10573`` at (149.5, 99.3) um on M5 and M6,
``u_scatter_crossbar/net14073`` (the moved buffer's net) at (196.1, 66.5)
um on M4, ``net10288`` at (196.1, 127.2) um on M6.

The repeaters did not bring the output stage earlier. At FF the arrival
at ``wire12195``'s output stayed at 298.7 ps (r20 298.8): 54.2 ps to the
repeater's output, whose wire from ``clkbuf_2_2_0_clk_regs`` alone took
about 42 ps, and 22.0 ps on. At SS the repeater's own delay made the
stage 10 ps later, so port skew failed there as well, while the
``payload_ready`` paths gained the same 10 ps of setup.

Trial r21b
==========

A run of the eco stage from r20's route in a copy of the build, with
r21's steps and three more (commit ``729c16c``, taken out again in
``3eb1d46``):

* ``PGE_ECO_PATH_REPEATERS=25``: a repeater midway on each two-pin net of
  over 25 ps of wire (SS) on a failing setup path. A test on r21's eco
  output put three on the ``scan_in`` paths into ``u_slice3`` (27.3, 27.7
  and 35.1 ps), and the placement estimate then read them met.
* ``PGE_ECO_SLEW_GATES=1``: gates over the slew limit sized to at least
  twice their drive (``u_distributor/_2779_`` INVx2 to INVx4 in the test).
* ``PGE_ECO_EDGE_GUARDS=M5`` with ``PGE_ECO_EDGE_GUARD_MASTERS=pge_slice``:
  the M5 tracks beside the slices' east and west edges are guarded in
  both routes (8 tracks); 10 nets had M5 wires there in r21.

First pass: the route of 21 nets went 685, 123, 47, 28, 28, 14, 14, 4, 4,
4, 4, 4 violations, the last four now of
``u_reorder_window/u_slot_valid/net9581`` and ``slice_pair_valid[2]`` at
``u_slice1``'s edge. Second pass: ``u_distributor/_2779_`` went to
INVx4, 17 of 31 delay cells came out, the three repeaters went in, and
the route of 680 nets went 978, 227, 133, 43, 9, 9, 4, 4, 4, 4, 4
violations. The stage's last extraction read:

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r21b
   * - setup, SS (eco stage's extraction)
     - -11.3 ps, TNS -68.2 ps
     - -29.7 ps (``scan_in[26]``), TNS -31.7 ps
   * - hold
     - +0.4 ps
     - -2.1 ps
   * - slew misses
     - 1
     - 0
   * - route violations
     - 4 spacing
     - 4, among them ``slice_pair_valid[2]`` shorted to VDD on M6 at
       (146.4, 113.5) um

The repeaters on the ``scan_in`` nets read met on the placement estimate
and 17 ps worse than before on the extracted wires, and the guards pushed
``slice_pair_valid[2]`` onto a slice's VDD pin, an LVS short. Only the
sizing for slew gained. The trial was not signed off, and the stage went
back to r21's; sizing gates for slew is the first change of the next run.

IR drop
=======

``make ir-report`` on r21's sign-off run and r19b's slice, at 1.25 times
peak (estimates, on the SRAMs' typical-only views)::

    slice      rail   top %  slice %   sum %  sum mV  verdict
    u_slice0   VDD    2.044    0.345   2.389   16.72  within 3.0%
    u_slice1   VDD    2.049    0.345   2.394   16.76  within 3.0%
    u_slice2   VDD    1.765    0.345   2.110   14.77  within 3.0%
    u_slice3   VDD    1.839    0.345   2.184   15.29  within 3.0%
    u_slice0   VSS    1.906    0.397   2.303   16.12  within 3.0%
    u_slice1   VSS    1.977    0.397   2.374   16.62  within 3.0%
    u_slice2   VSS    1.672    0.397   2.069   14.48  within 3.0%
    u_slice3   VSS    1.708    0.397   2.105   14.73  within 3.0%

Timing of r21's hand-off views (``make views timing``,
``scripts/timing_excerpt build/timing``; estimates on the SRAMs'
typical-only views)::

    Setup and hold on the final extracted wires (ps)

    level      mode   corner  setup WNS          TNS   ends  hold WNS        TNS   ends
    pge_slice  func   SS           39.2          0.0      0      24.3        0.0      0
    pge_slice  func   FF          153.1          0.0      0      10.1        0.0      0
    pge_slice  shift  SS         5639.8          0.0      0      28.2        0.0      0
    pge_slice  shift  FF         5795.0          0.0      0      10.1        0.0      0
    pge_top    func   SS          -12.5        -84.1     14      13.1        0.0      0
    pge_top    func   FF          180.7          0.0      0       2.4        0.0      0
    pge_top    shift  SS         5437.3          0.0      0      33.4        0.0      0
    pge_top    shift  FF         5663.7          0.0      0       4.6        0.0      0
    flat       func   SS          -52.4       -415.9             17.6        0.0
    flat       func   FF          148.1          0.0             -4.4       -4.4
    flat       shift  SS         5427.3          0.0             28.2        0.0
    flat       shift  FF         5641.0          0.0              4.6        0.0

Own checks on r21's final database: the floorplan check passes
(utilization 63.5%), the SLVT share is 4.0%, ``make netsim`` passes (scan
shift through every chain, the four-state reset run, BIST 29 of 29
sessions), and flat timing fails as in the table above. The routed picture is
``doc/images/pge_top_r21_routed.png``.

Trial r21-t1: the branch's repeaters moved to their sinks
==========================================================

A scratch script on a copy of r21's routed database (``5_route.odb`` of
the eco stage, fourteen threads): ``wire12195`` (BUFx16f) moved 55 um east
to the centre of its 9 leaf buffers, ``wire12194`` 65 um east to the
centre of its 7, legalised with every other cell locked, their nets'
wires destroyed and routed again by the incremental global route and a
detailed route of the whole block (8 iterations: the same 4 spacing
violations as r21), then extracted in a session of its own. Port skew was
measured as the constraints' clock arrival helper measures it, which gave
r21's sign-off figures before the move:

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r21-t1
   * - latest port register after the mean, SS
     - 53.1 ps
     - 38.7 ps
   * - latest port register after the mean, FF
     - 59.3 ps
     - 41.4 ps
   * - worst setup (eco extraction)
     - -11.3 ps
     - -21.8 ps
   * - worst hold (eco extraction)
     - +0.4 ps
     - +4.6 ps

The two repeaters stood next to the tree's buffers and drove 60 to 65 um
of shared wire to the leaves. Moved to their sinks, the output stage's
clock comes 15 to 18 ps earlier, within the 50 ps limit at SS and FF (TT
was not measured). Setup lost 10.5 ps; the script did not report the
path, and the ``payload_ready`` paths into the output stage, whose capture
clock moved earlier, are the expected cause, not shown. The trial was
not signed off and is not in the flow: moving the clock repeaters to
their sinks in the eco stage's structure pass, followed by the delay
cells that the earlier clock frees on the ``payload_ready`` paths, is the
next run.

Next
====

* Top clock: move the output stage's branch repeaters to their sinks in
  the eco stage's structure pass (trial r21-t1: 38.7 ps at SS and 41.4 ps
  at FF), drop the repeaters midway, and win the setup back on the
  ``payload_ready`` paths from the delay cells that the earlier clock
  frees. In the tree stage, such repeaters belong beside their sinks.
* Top eco: size gates for slew (r21b's step alone), and clear the 4
  spacing markers beside the slices' edges without guards along the
  whole edge, which moved the problem in r21b.
* ``scan_in`` into ``u_slice3``: repeaters chosen on the placement
  estimate made the path worse on the extracted wires; judge them on
  extracted or global-route wires.
