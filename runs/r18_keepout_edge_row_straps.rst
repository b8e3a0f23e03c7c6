.. ---------------------------------------------------------------------
.. r18_keepout_edge_row_straps.rst  Keep-out edge, row-end straps, eco fixes
.. ---------------------------------------------------------------------

=============================================================
r18 Keep-out Edge, Row-End Straps and Eco Fixes
=============================================================

Changes
=======

Run r18 rebuilt the slice from its floorplan with the following changes
(commits ``f2fd3ad`` to ``9ce8a7b``), eight threads up to the global
route, ten in the detailed route and the eco stage. Runs r18b and r18c
repeated its eco stage alone, at six threads, on a copy of its build.

=========================  ==================================================
change                     cause in run r17
=========================  ==================================================
row-end strap pairs        VDD 0.431% and VSS 0.409% at the ends of M1 and
(``slice_pdn.tcl``)        M2 rails that ran up to 4.3 um past their last
                           M5 strap, beside the macros and at the east edge,
                           under clock buffers
keep-out edge for the      all 19 route violations at the global route's
detailed route             widened obstruction, 0.34 um outside the
(``pre_drt_slice.tcl``)    keep-out
far clock sinks moved      ``u_drainer/base_q[12]`` 29.5 um from its leaf
(``clock_sinks.tcl``)      buffer, 84.5 ps of clock slew at TT
chains end at scan_out     ``scan_out[14]`` -104.7 ps in flat timing, the
(``scan_stitch.tcl``)      chain's last flop five buffers from its port
scan_out timed on          the flow timed ``scan_out`` on ``scan_clk`` only
``core_clk`` in the flow   and never repaired the func paths
files; slice budget 70%
eco repair on, whole       setup -10.1 ps, 33 slew misses
block routed
=========================  ==================================================

Slice r18
=========

* Floorplan: five strap pairs at row ends (east of buckets 0 and 1,
  west of bucket 3, west and east of the staging SRAM, the core's east
  edge), each tied to both rails (419 to 572 vias a net on a trial).
* Placement: setup +4.8 ps. ``scan_out[7]`` missed by 26 ps at 80% in a
  first try, since the chains whose flops lie in the west half end up to
  110 um from the pins on the east edge; the budget is 70%.
* Tree: 6 register clock pins moved to a nearer leaf (15.7 to 40.2 um
  from theirs); setup +43.4 ps, hold +8.3 ps, 748 hold buffers.
* Global route: 79 overflow (M4 55, M3 11, M2 9, M5 4; r17 33), 268
  buffers on 142 nets for slew, 163 hold buffers; setup +17.2 ps at the
  end.
* Detailed route: 23,286, 6,956, 6,376 violations after the first three
  iterations, 22 at iteration 10, 1 at the end (54 minutes): a short
  on M3 at bucket SRAM 3's pins (``bucket_rdata[227]``), none at the
  keep-out (r17: 19 there).
* Eco stage: before, setup -1.7 ps, hold +6.0 ps, 59 slew misses on the
  extracted wires; 81 cells changed, 244 nets routed again in a route of
  the whole block (3,434, 362, 205, 60, 26, 24, 24, 2, 2, 2, 2); after,
  setup +30.5 ps, hold +9.3 ps, 16 slew misses, 2 route violations (an
  M4 spacing at bucket 3's edge and one at the keep-out's edge).

Full sign-off run (``signoff run signoff/pge_slice.toml -j 6``), verdict
FAIL, 22 checks passed:

=============  ==========================================================
check          result
=============  ==========================================================
slack          passes at every corner in both modes (setup +34.0 ps, hold
               +9.3 ps); only the pending row failed
ir             passes: VDD 0.28%, VSS 0.31% (r17 0.431% and 0.409%)
lvs            passes (r17: 3 shorts)
drc            passes
routing        2 markers: M4 spacing at bucket SRAM 3 (84.50, 41.82) and
               at the keep-out's edge (125.72, 82.48)
electrical     16 slew misses at SS, 14 at TT and FF, worst
               ``u_bist/u_staging_bist/_506_/A`` 0.361 ns
clocks         14 clock pins over 60 ps at TT, worst 65.9 ps on
               ``u_wait_queue/g_store[87].entry_q[16]`` (gated branches
               whose leaves reach sinks 33 um away); ``u_bist/done`` and
               ``u_bist/fail`` 66.1 ps after the mean at SS (limit 50)
record         runs/signoff.csv holds r12's figures
=============  ==========================================================

Floorplan check on ``6_final.odb``: passes, utilization 58.9% (reported
only), no wire in the keep-out. SLVT 4.9%.

Slice r18b and r18c: eco stage again
====================================

Trial on r18's final database (not kept): sizing the leaf drivers of the
worst clock pins from BUFx8 to BUFx16f took them from 73.6 to 63.0 ps at
SS, about 56 ps at TT, and moving ``u_bist/done`` to a leaf 40 um away
put it at the mean before routing (within 20 um the best leaf left it
56 ps late). Commit ``7bb78cd`` adds both to the eco stage, a 20% slew
margin for its repair and a new route of the route stage's leftover
nets.

* r18b (``7bb78cd``): the clock fixes ran after the hold repair, and
  ``u_bist/done``'s scan link into ``mem_addr[4]`` of bucket 3's BIST
  missed hold by 28.2 ps; the route of the whole block left a wire 0.15
  um inside the keep-out, on a net that the incremental global route had
  led through a cell astride the keep-out's edge. Stopped after the eco
  stage.
* r18c (``5243d4b``): the clock fixes run ahead of the repairs, and the
  incremental global route gets the cell-wide keep-out obstruction while
  the detailed route keeps the edge. 2 clock drivers sized, 2 port
  registers moved; 109 cells changed, 301 nets routed again (4,396, 466,
  269, 69, 25, 25, 4, 4, 2, 2, 2, 2 violations). After, on the extracted
  wires: setup +32.7 ps, hold +9.6 ps, 2 slew misses, 2 route violations,
  both at bucket SRAM 3's north-east corner.

Sign-off run of r18c (``signoff run signoff/pge_slice.toml -j 6``),
verdict FAIL with 21 checks passed. Slack, clocks, IR and LVS failed only
on their pending rows, which had no miss left under them and are
removed:

=============  ==========================================================
check          result
=============  ==========================================================
slack          passes (setup +36.9 ps at SS, hold +9.6 ps at FF)
clocks         passes: clock slew and port skew within their limits
ir             passes: VDD 0.28%, VSS 0.33%
lvs, drc       pass
electrical     2 slew misses at SS and TT, ``u_writer/wire8390/A`` 0.378
               ns and ``_753_/A`` 0.345 ns at SS
routing        2 markers at bucket SRAM 3's north-east corner (84.48 to
               84.50, 42.44 to 42.54 um): ``bucket_rdata[226]`` and
               ``[227]`` against the macro's M4 obstruction
record         runs/signoff.csv held r12's figures
=============  ==========================================================

Figures (r18c): cell area 5,020.6 um2, wire 307,040 um, power 34.8 mW
(estimates: typical-only SRAM views).

Top r18 on the r18 slice's views
================================

``make flow-top-final`` from the floorplan on the r18 slice's final views
(not r18c's, whose eco stage ran later; the two slices differ only by
that stage), eight threads, the detailed route at fourteen. The flow is
that of commit ``5243d4b``: the stages up to the route did not change
after it started, and its eco stage read that commit's ``eco.tcl``.

* Floorplan: the top's M5 strap pairs start 1 um further east
  (``top_grid.tcl``), 1.05 um clear of the ``pair_*`` pins' M4 shapes,
  which end at x 0.192 um.
* Placement: setup -18.3 ps. The ``scan_out`` outputs are now timed in the
  flow in mode func as well; before the tree the slice views' clock to
  output includes their own insertion delay against ideal top clocks, so
  the placement repair worked on them for a long time.
* Tree: 29 gate delay stages (worst gate gap 39.9 ps before and after,
  placement estimate), slices 22.8 ps early at SS and 34.4 ps late at FF
  with 4 stages on the top side, 23 register clock pins moved to a nearer
  leaf; after the repair setup -76.1 ps, hold -25.4 ps, 47 hold buffers
  (r17: 403).
* Global route: 100 overflow (M4 42, M2 22, M5 13, M6 13, M3 10; r17 85);
  end of stage setup +19.6 ps (TNS 0), hold -4.0 ps at
  ``u_reorder_window/u_slot_valid/quarter_valid_q[60]`` (r17 -14.2).
* Detailed route, to iteration 30 (r17 stopped after 6): 25,467, 7,747,
  6,489, 1,352, 748, 535, 394, 245, ..., 16, 12, 11, 5, 3, 1 violations,
  55.5 minutes at 14 threads, 20.8 GB peak. The one left is an M6
  spacing marker against ``u_slice3``'s abstract at (196.07, 135.87) um.
  The channel's junction with the spine and its west end, where r17 left
  158 and 32 of its 214, route clean.
* Eco stage (``5243d4b``): before, on the extracted wires, setup -43.8 ps
  (TNS -163.9 ps), hold -27.8 ps (TNS -186.5 ps), 3 slew misses. No
  clock driver over the slew threshold; 2 port registers moved to an
  earlier leaf (``u_response_fanout/edge_last_q`` 79.3 ps and
  ``u_output_stage/queue_valid_q[0]`` 51.3 ps after the mean). The setup
  repair met every endpoint on its estimate (+5.1 ps, worst
  ``scan_out[29]``), the hold repair stopped at -0.9 ps (RSZ-0064), and
  the hold buffers on the short paths' last pins with setup slack took
  the rest (2 buffers). 302 cells changed, 607 nets routed again in a
  route of the whole block (979, 123, 88, 19, 11, 11, 2, 1, 1). After:
  setup -6.6 ps (``fetch_row_q[0]`` to ``quarter_valid_q[57]``, the one
  endpoint), hold +2.5 ps, 1 slew miss, and the same M6 spacing marker
  against ``u_slice3`` at (196.07, 137.28) um.

Top sign-off run (``signoff run signoff/pge_top.toml -j 12``) on the r18
top, verdict FAIL with 22 checks passed. DRC and LVS failed only on
their pending rows, which had no miss left under them and are removed:

=============  ==========================================================
check          result
=============  ==========================================================
drc, lvs       pass (r17: 22 markers and 14 shorts)
macros, ir     pass (the top is built on the r18 slice's views)
slack          setup -6.6 ps at SS on 1 endpoint (``fetch_row_q[0]`` to
               ``quarter_valid_q[57]``); ``scan_out[29]`` -13.7 ps in mode
               func (r17: -116.6 ps on 10 outputs); hold -7.5 ps at FF on
               36 endpoints, ``payload_ready`` into ``u_output_stage``'s
               ``payload_data`` registers, clocked 23 to 39 ps after the
               mean
clocks         port registers up to 51.4 ps from the mean at SS (22 of
               776), within 50 ps at TT and FF (r17: 58.6 ps at FF)
electrical     1 slew miss, ``slice_clock_root/A`` 0.357 ns at SS
routing        1 marker, the route's M6 spacing at ``u_slice3``'s edge
levels         the slice is not signed off
record         runs/signoff.csv holds r12's top figures
=============  ==========================================================

Project checks on the r18 netlists and sign-off runs:

* ``make netsim`` with both final netlists named: scan shift through
  every chain of both levels, the four-state reset run and BIST 29 of 29
  sessions pass.
* ``scripts/flat_timing``: func slow setup -77.4 ps (TNS -797.9 ps) from
  the top's ``scan_in`` ports into the slices' first scan flops' SI pins,
  through the slices' shift-mode hold buffers (HB4xp67, 287 ps at SS);
  func fast hold +2.5 ps; shift fast hold -6.4 ps at the ``axi_rready``
  output; shift slow met.

Next
====

* Slice: a second repair on the extracted wires inside the eco stage for
  the last 2 slew misses, and the 2 route markers at bucket SRAM 3's
  north-east corner, where the ``bucket_rdata`` wires turn round the
  macro.
* Top: built again on the r18c slice's views; the hold at
  ``payload_ready`` and the output stage's late gated branch; the M6
  spacing at the slice edge; ``scan_in`` to SI in flat timing's func mode.
