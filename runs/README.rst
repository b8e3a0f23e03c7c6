.. ---------------------------------------------------------------------
.. README.rst  Run table of Matelasse-PGE
.. ---------------------------------------------------------------------

==============
Run Table
==============

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks before the clock tree, 30 ps setup
uncertainty and 5% derates, 10% on the SRAM macros, whose typical-only views
make every figure that rests on them an estimate. Cells are the flow's
synthesis count, buffers included. From r13 on, the area column gives the
hold buffers that the repair after the tree inserted, from its log. A dash
means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - slice
     - synthesis, WAIT_DEPTH 64
     - -
     - -
     - -
     - -
     - -
     - 29,861 cells, 8,010 um2
     - :doc:`r01_first_synthesis`
   * - r02
     - both
     - RTL bench, WAIT_DEPTH 64 then 96
     - -
     - -
     - -
     - -
     - -
     - rate 1.853, then 1.972
     - :doc:`r02_queue_depth`
   * - r03
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,917 flops, then 6,085
     - :doc:`r03_top_flops`
   * - r04
     - slice
     - detailed placement
     - -1,103
     - -2,160,845
     - -
     - -
     - -
     - 8,970 um2
     - :doc:`r04_slice_place_scan_en`
   * - r05
     - slice
     - detailed placement
     - -79
     - -7,231
     - -
     - 28.8% of tiles (placer estimate)
     - -
     - 8,964 um2, 33,196 cells
     - :doc:`r05_slice_place_reset`
   * - r06
     - slice
     - detailed placement
     - -54
     - -2,741
     - -
     - 30.1% of tiles (placer estimate)
     - -
     - 4,537 um2 of cells, 65.5% of free rows
     - :doc:`r06_slice_place_coalescer`
   * - r07
     - slice
     - detailed placement
     - -13
     - -36
     - -
     - none at global route
     - -
     - 53.5% of free rows
     - :doc:`r07_resized_placement`
   * - r07
     - top
     - detailed placement
     - -328
     - -155,169
     - -
     - 81.8% of tiles (placer estimate)
     - -
     - 54.7% of free rows
     - :doc:`r07_resized_placement`
   * - r08
     - top
     - detailed placement
     - -594
     - -200,465
     - -
     - -
     - -
     - 4,634 um2 of cells
     - :doc:`r08_top_read_path`
   * - r08
     - slice
     - clock tree, global route
     - +0.2 after repair
     - 0
     - +9.4 (5,666 hold buffers)
     - 10 tracks, keep-out edge
     - -
     - 64% of the core after the tree
     - :doc:`r08_top_read_path`
   * - r09
     - top
     - detailed placement
     - -80
     - -924
     - -
     - 1,618 tracks (trial route)
     - -
     - -
     - :doc:`r09_top_regions`
   * - r10
     - top
     - detailed placement
     - 0
     - 0
     - -
     - 98 tracks (trial route)
     - -
     - 6,343 flops
     - :doc:`r10_top_split_columns`
   * - r11
     - slice
     - global and detailed route (running)
     - -14.9 at the global route before its repair was dropped
     - -
     - -
     - none at global route
     - 233 after the tenth router iteration, still running
     - -
     - :doc:`r11_clock_trees_routes`
   * - r11
     - top
     - clock tree, global route
     - -1.0 after the tree
     - -
     - -70.0 (repair stalled)
     - none at global route
     - 7,672 after the second router iteration, still running
     - 94% of the core with the slices
     - :doc:`r11_clock_trees_routes`
   * - r12
     - slice
     - GDS, full sign-off run
     - -280 at SS (extracted, sign-off)
     - -19,860 (flow's report)
     - -44 at FF
     - none at global route
     - 294 router violations after nine iterations
     - 62.2% of free rows
     - :doc:`r12_first_pass`
   * - r12
     - top
     - GDS, full sign-off run
     - -669 at SS (extracted, sign-off)
     - -28,060 (sign-off, func SS)
     - -117 at FF
     - none at global route
     - 114 router violations after seven iterations
     - 66.7% of free rows
     - :doc:`r12_first_pass`
   * - r13c
     - slice
     - global route, stopped after 2 h without converging
     - -22.1 after the tree (fitted wire estimate)
     - -
     - +9.4 after the tree
     - 1,790 at the last report, over bucket SRAM 3
     - -
     - 1,419 hold buffers at the tree (r12: 5,666)
     - :doc:`r13_tree_and_global_route`
   * - r13
     - top
     - global route, GRT-0116 after 2 h 17 min
     - -23.2 after the tree (fitted wire estimate)
     - -
     - +7.9 after the tree
     - 126
     - -
     - 2,825 hold buffers at the tree (r12: about 9,830)
     - :doc:`r13_tree_and_global_route`
   * - r14
     - slice
     - final, detailed route stopped after iteration 10; sign-off slack, electrical, clocks, ir, routing only
     - -41.1 routed (sign-off, SS); -88.3 at the global route
     - -384 routed; -1,595 at the global route
     - +0.3 routed (sign-off, FF)
     - 39, passed to the detailed router
     - 1,211 router violations
     - 1,085 hold buffers at the tree, about 2,000 at the global route
     - :doc:`r14_pin_order_and_route`
   * - r14
     - top
     - tree, on the slice's tree views; trial global route only
     - -7.0 after the tree
     - -
     - -15.0 after the tree
     - 206 in a trial (32 with M5 and M7 reserve 0.10)
     - -
     - about 1,560 hold buffers at the tree
     - :doc:`r14_pin_order_and_route`
   * - r15
     - slice
     - GDS, full sign-off run (detailed route stopped after iteration 34 with 5 violations)
     - -22.3 routed (sign-off, SS), output -31.0; -17.1 at the global route
     - -43 routed; -17.1 at the global route
     - +5.6 routed (sign-off, FF)
     - 17 before repair, 4 cells after
     - 5 router violations
     - 796 hold buffers at the tree, 333 at the global route (delay cells)
     - :doc:`r15_sram_clocks_delay_cells`
   * - r15
     - top
     - global route, on the slice's tree views (trial settings check)
     - +14.5 at the global route; -35.2 after the tree
     - 0 at the global route
     - -47.4 at the global route (15 endpoints)
     - 36 before repair
     - -
     - 1,986 hold buffers at the tree (delay cells)
     - :doc:`r15_sram_clocks_delay_cells`
   * - r15
     - top
     - global route on the routed slice's views, stopped in its repair
     - -0.4 after the tree
     - -
     - -40.5 after the tree
     - 3,841 before repair (slice abstract covers its margins)
     - -
     - 1,915 hold buffers at the tree (delay cells)
     - :doc:`r15_sram_clocks_delay_cells`
   * - r16
     - slice
     - GDS, full sign-off run, trial of the M5 strap offset (not merged)
     - -7.6 routed (sign-off, SS); +18.5 at the global route
     - -33 routed
     - +3.0 routed (sign-off, FF)
     - 33 before repair
     - 12 router violations
     - 784 hold buffers at the tree, 326 at the global route
     - :doc:`r15_sram_clocks_delay_cells`
   * - r17
     - slice
     - GDS, full sign-off run (detailed route stopped after iteration 34 with 19 violations); eco stage keeps the router's patches, north margin blocked
     - -10.1 routed (sign-off, SS); +18.3 at the global route
     - -12 routed
     - +5.6 routed (sign-off, FF)
     - 33 before repair
     - 19 router violations; deck clean
     - 796 hold buffers at the tree (r15's), 279 at the global route (delay cells)
     - :doc:`r17_patches_margin_gates`
   * - r17
     - slice
     - r15's route, eco stage (report only, patches kept) and final again; sign-off drc, routing, lvs only
     - -
     - -
     - -
     - -
     - 5 router violations; deck clean, LVS clean
     - r15's
     - :doc:`r17_patches_margin_gates`
   * - r17
     - slice
     - r15's route, eco repair with a route of the whole block (trial, 4 iterations); sign-off slack, electrical, clocks only
     - -15.7 routed (output bist_fail; internal paths met)
     - -16 routed
     - +10.0 routed (FF)
     - -
     - 13 router violations
     - 35 hold buffers more
     - :doc:`r17_patches_margin_gates`
   * - r17
     - top
     - GDS on the r17 slice's final views, full sign-off run (detailed route stopped after iteration 6; eco stage repair and route of the whole block)
     - -6.5 routed (sign-off, SS), output scan_out -116.6; +14.3 at the global route
     - -6.5 routed (internal)
     - -10.7 routed (sign-off, FF, 11 endpoints); -14.2 at the global route
     - 85 before repair
     - 106 router violations
     - 403 hold buffers at the tree, 143 at the global route (delay cells); 91 gate delay stages
     - :doc:`r17_patches_margin_gates`
   * - r18
     - slice
     - GDS, full sign-off run; row-end strap pairs, keep-out edge for the detailed route, eco repair on
     - +34.0 routed (sign-off, SS); +17.2 at the global route
     - 0 routed
     - +9.3 routed (sign-off, FF)
     - 79 before repair
     - 1 router violation, 2 after the eco stage; deck clean
     - 748 hold buffers at the tree, 163 at the global route (delay cells)
     - :doc:`r18_keepout_edge_row_straps`
   * - r18c
     - slice
     - r18's route, eco stage again (clock drivers sized, late port registers moved, 20% slew margin); full sign-off run
     - +36.9 routed (sign-off, SS)
     - 0 routed
     - +9.6 routed (sign-off, FF)
     - -
     - 2 router violations (bucket SRAM 3's corner); deck clean, LVS clean
     - r18's
     - :doc:`r18_keepout_edge_row_straps`
   * - r18
     - top
     - GDS on the r18 slice's views (route to iteration 30, eco stage), full sign-off run
     - -6.6 routed (sign-off, SS), output scan_out -13.7; +19.6 at the global route
     - -6.6 routed (internal)
     - -7.5 routed (sign-off, FF, 36 endpoints); -4.0 at the global route
     - 100 before repair
     - 1 router violation; deck clean, LVS clean
     - 47 hold buffers at the tree, 2 at the global route (delay cells)
     - :doc:`r18_keepout_edge_row_straps`
   * - r19a
     - slice
     - r18's route, eco stage of two passes (constraints read on the extracted wires, slew drivers sized, macro edge tracks guarded); full sign-off run
     - +36.4 routed (sign-off, SS)
     - 0 routed
     - +10.0 routed (sign-off, FF)
     - -
     - 1 router-only marker (no wire under it); sign-off routing, DRC, LVS clean
     - r18's
     - :doc:`r19_eco_passes_edge_guards`
   * - r19b
     - slice
     - r19a with BUFx6f slew drivers sized to BUFx12f; full sign-off run: SIGNOFF PASS
     - +39.2 routed (sign-off, SS)
     - 0 routed
     - +10.1 routed (sign-off, FF)
     - -
     - as r19a
     - r18's
     - :doc:`r19_eco_passes_edge_guards`
   * - r19
     - top
     - GDS on the r19a slice's views (clock port buffer; eco stage one pass, edge guards), full sign-off run
     - -92.9 routed (sign-off, SS, 25 endpoints); +10.5 at the global route
     - -264.8 routed
     - +2.2 routed (sign-off, FF); -14.9 at the global route
     - 100 before repair
     - 2 after the route stage, 229 after the eco stage; 16 sign-off markers, 8 LVS shorts
     - 45 hold buffers at the tree, 1 at the global route
     - :doc:`r19_eco_passes_edge_guards`
   * - r20-t1
     - top
     - trial on r19's route: eco stage with port leaves, no edge guards
     - -51.4 routed (eco stage's extraction)
     - -2,374.7 routed
     - -26.7 routed
     - -
     - 4 after the eco stage's route
     - -
     - :doc:`r20_top_eco_trials`
   * - r20-t2
     - top
     - trial on r19's route: incremental global route after the repairs; stopped, 243 nets without wires
     - -25.4 (repair's estimate)
     - -
     - +6.8 (repair's estimate)
     - -
     - 2 after the eco stage's route
     - -
     - :doc:`r20_top_eco_trials`
   * - r20
     - top
     - GDS on the r19b slice's views (scan_in timed on core_clk; eco without edge guards), full sign-off run: OPEN, 24 passed
     - -13.2 routed (sign-off, SS, 37 endpoints); -24.4 at the global route
     - -295.7 routed
     - +2.2 routed (sign-off, FF)
     - 126 before repair
     - 17 after the route stage, 12 after the eco stage; 12 sign-off markers, 1 LVS short
     - 1,708 hold buffers at the tree, 3 at the global route
     - :doc:`r20_top_eco_trials`
   * - r21
     - top
     - eco stage again on r20's route (structure pass, then repair, each in its own session; the first try's second pass crashed in one session), full sign-off run: OPEN, 26 passed
     - -12.5 routed (sign-off, SS, 14 endpoints)
     - -84.2 routed
     - +2.4 routed (sign-off, FF)
     - -
     - 4 after the eco stage's route; 4 sign-off markers, LVS clean
     - 5 hold buffers in the eco stage, 16 delay cells taken out
     - :doc:`r21_top_eco_structure`
   * - r21-t1
     - top
     - trial on r21's route: the output stage's two branch repeaters moved to their sinks, 8 route iterations
     - -21.8 routed (trial's extraction)
     - -
     - +4.6 routed
     - -
     - 4 after the route
     - -
     - :doc:`r21_top_eco_structure`
   * - r21b
     - top
     - trial: r21 with repeaters on long two-pin nets, gates sized for slew, M5 guards beside the slices
     - -29.7 routed (eco stage's extraction)
     - -31.7 routed
     - -2.1 routed
     - -
     - 4 after the eco stage's route, one a short to VDD
     - 1 hold buffer in the eco stage, 17 delay cells taken out
     - :doc:`r21_top_eco_structure`
   * - r22
     - top
     - eco stage on r20's route: branch buffers moved to their leaves, scan_in chains spread, gates sized for slew, guard boxes at r21's markers; not taken to the final stage
     - -11.0 routed (eco stage's extraction, ``scan_in[26]``)
     - -38.4 routed
     - +9.8 routed
     - -
     - 28 after the eco stage's route (guard box on ``u_slice2``'s pins)
     - 18 delay cells taken out
     - :doc:`r22_top_eco_clock_layers`
   * - r23
     - top
     - eco stage with signal and clock nets of the first pass on M6-M7: stopped in the first detailed route (DRT-0255)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r22_top_eco_clock_layers`
   * - r24
     - top
     - eco stage with the first pass's clock nets on M5-M7, final stage, full sign-off run: OPEN (routing, slack)
     - -5.0 routed (sign-off, SS, 4 endpoints)
     - -8.9 routed
     - +10.1 routed (sign-off, FF)
     - -
     - 2 after the eco stage's route; 2 sign-off markers, LVS clean
     - 2 hold buffers in the eco stage, 19 delay cells taken out
     - :doc:`r22_top_eco_clock_layers`
   * - r25
     - top
     - third eco pass by hand on r24's database, delay cells out down to 5 ps of hold: none came out, stopped in its route
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r22_top_eco_clock_layers`
   * - r26
     - top
     - third eco pass on r24's database (delay cells made smaller, slices' obstructions at wide-metal spacing in the route), final stage, full sign-off run: OPEN, 27 passed (after the slice's own run passed again on its GDS)
     - -4.0 routed (sign-off, SS, 10 endpoints)
     - -20.0 routed
     - +10.1 routed (sign-off, FF)
     - -
     - 2 after the eco stage's route; the same 2 sign-off markers
     - 9 delay cells made smaller (HB4xp67 to HB1xp67)
     - :doc:`r22_top_eco_clock_layers`
   * - r27
     - top
     - fourth eco pass on r26's database (5 ps setup margin for its repairs, M5 guards on the last track beside ``u_slice2``'s and ``u_slice3``'s west edges), final stage, full sign-off run: **SIGNOFF PASS**, 29 passed; flat timing fails (-6.9 ps setup at SS, -3.4 ps hold at FF, port paths)
     - +5.8 routed (sign-off, SS)
     - 0.0 routed
     - +9.5 routed (sign-off, FF)
     - -
     - 0 after the eco stage's route; none at sign-off
     - 5,443.6 um2 of cells (sign-off); 2 hold buffers in the eco stage, 3 delay cells made smaller
     - :doc:`r27_top_fourth_pass`
   * - r28
     - top
     - fifth eco pass on r27's database, repairing port paths against flat timing's mean clock arrival (inputs +12.8 ps, output hold +35.6 ps), final stage, full sign-off run: **SIGNOFF PASS**, 29 passed; flat timing passes
     - +5.9 routed (sign-off, SS)
     - 0.0 routed
     - +10.2 routed (sign-off, FF)
     - -
     - 0 after the eco stage's route; none at sign-off
     - 5,443.6 um2 of cells (sign-off); 2 delay cells added (one at ``scan_out[33]``), 1 taken out, 4 made smaller
     - :doc:`r27_top_fourth_pass`
   * - r29
     - both
     - clean ``make signoff`` in a second clone with its own empty ``build/`` (commits ``f60f894`` and ``4322ebb``): the slice rebuilt byte for byte, sign-off with ``--release``: **SIGNOFF PASS**, 29 passed; the top parted at detailed placement's mirroring, its eco stage's first pass stopped on DRT-1231, then after ``4322ebb`` its route stayed at 164 violations
     - slice +39.2 routed (sign-off, SS); top -60.4 after the first eco pass (flow's constraints)
     - top -186.8 after the first eco pass
     - slice +10.1 routed (sign-off, FF); top -4.3 after the first eco pass
     - -
     - top: 13 after the route stage, 164 after the first eco pass, 125 at the second pass's eleventh iteration (then killed, out of memory)
     - top route 448,531 um of wire, 466,053 vias (route stage in r28's build folder: 447,553 um, 466,261)
     - :doc:`r29_clean_rebuild`
   * - r30
     - both
     - RTL mends (reset at the ports, read merge priority and burst cap), bench of eight sustained streams: worst 1.9875 (1.9461 before); slice rebuilt as r19b to its views; top from synthesis through its detailed route (the eco stage not run)
     - top -11.5 placed; -81.0 at the global route (``scan_in[26]``, false in func), -37.4 reg to reg
     - top -28.7 placed
     - top -50.9 at the global route (FF)
     - top 3 at the global route
     - top 3 after the route stage (M4 spacing at the west edges of ``u_slice2`` and ``u_slice3``)
     - top 6,395 scan flops; utilization 56.4% placed (target 52% within 3 points); 1,666 hold buffers after the tree
     - :doc:`r30_reset_and_rate`
   * - r31
     - both
     - the top's eco stage on r30's route (stale names out, flat shift measured anew and taken with either sign), then a touch-up stage (four versions); slice sign-off again: **SIGNOFF PASS**, 29 passed; top sign-off on the eco and committed touch-up (version 4): SIGNOFF FAIL on routing (one M2 wire end at ``u_slice2``'s west edge) and record (r28's recorded figures), slack passes
     - slice +39.2, top +6.6 routed (sign-off, SS; top -18.5 after the eco stage alone, -5.4 after touch-up version 1)
     - top 0.0 routed (sign-off)
     - slice +10.1, top +10.0 routed (sign-off, FF)
     - -
     - top 1 after the eco stage and after each touch-up without M2 guards (M2 wire end of ``slice_pay_slot[47]`` at ``u_slice2``'s west edge), the same marker at sign-off
     - eco: 163 + 30 hold buffers in pass 2, 25 delay cells made smaller in passes 3 to 5, 4 in the touch-up
     - :doc:`r31_top_eco_new_route`
   * - r32
     - top
     - touch-up version 5 (M2 strips beside the west edges of ``u_slice2`` and ``u_slice3``), final stage, full sign-off runs: **SIGNOFF PASS**, 30 passed, after the top's recorded figures were replaced; own checks on the final databases pass except flat timing (hold -14.8 ps at SS, ``scan_in[35]`` in func)
     - +5.5 routed (sign-off, SS); flat +8.8
     - 0.0 routed (sign-off)
     - +9.8 routed (sign-off, SS; +9.9 at FF); flat -14.8 at SS, +3.8 at FF
     - -
     - touch-up route of 9 nets: 90, 30, 30, 30, 4, 3, 3, 1, 1, 0; none at sign-off
     - 5,601.3 um2 of cells, 450,567 um of wire (sign-off); 4 delay cells made smaller, as version 4
     - :doc:`r32_top_touchup_m2_strip`
   * - r33
     - both
     - flat budgets with each corner's own offset in the top's eco and touch-up passes (trial touch-up on r32's eco output); eco sessions one at a time, a stopped eco stage goes on from its pass; ``make signoff`` from a clean checkout, slice through its views and top through its eco stage (the touch-up, final stage, sign-off runs and own checks not run) (slice views and the top's tree database byte for byte those of r31 and r30)
     - shifted constraints on r32's database: ``scan_in[35]`` hold -15.7 at SS (flat timing -14.8); trial touch-up: setup -68.7 (``scan_in``, false in func)
     - -
     - trial touch-up +1.7 on the flow's constraints with the flat shift
     - -
     - trial touch-up route: 1 (M4 at ``u_slice2``'s west edge)
     - slice eco +35.6 and +45.2 setup, +10.1 hold, as r31; top eco hold -31.1, -2.4, -2.5, +1.3, +4.3 after passes 1 to 5, route 3, 3, 3, 1, 1
     - :doc:`r33_flat_corners_clean_run`
