.. ---------------------------------------------------------------------
.. r32_top_touchup_m2_strip.rst  Run r32: the touch-up's M2 strip
.. ---------------------------------------------------------------------

=====================================================================
Run r32: the top's touch-up with an M2 strip, and its sign-off
=====================================================================

Aim: clear the one routing marker that run r31 left at the top (an M2
wire end of ``slice_pay_slot[47]`` 0.013 um from ``u_slice2``'s west
edge), sign the top off at the current RTL, and run the project's own
checks on the final databases. The slice and the top's stages up to the
eco stage are r31's (same build folder, keys unchanged), so only the
touch-up, the top's final stage and what reads them ran.

The marker
==========

The route of ``slice_pay_slot[47]`` in r31's final DEF ends on
``u_slice2``'s M4 pin ``pay_slot[3]`` (x 196.128 to 196.32 um,
y 35.58 um) from the last M3 track before the slice's edge,
x 196.101 um, which it reaches by an M2 jog at y 26.145 um from the
track at x 195.993 um. The VIA23 on x 196.101 um has M2 out to
196.115 um, and the slice's abstract carries an M2 obstruction from its
edge at 196.128 um inward: 0.013 um against M2's spacing of 0.018 um.
r31's guards had moved the jog (y 25.9 to 26.4 um) or blocked M2 over
0.5 um along the edge, where other nets land their own vias.

Touch-up version 5
==================

``PGE_ECO_GUARD_BOXES_P6`` gains two M2 strips, from x 196.100 um to the
west edges of ``u_slice2`` (y 0 to 100.44 um) and ``u_slice3``
(y 111.0 to 210.6 um), commit ``5222d3b``. A VIA23 on x 196.101 um
overlaps them; one on the track before (x 196.065 um, M2 to
196.079 um) keeps 0.021 um from them, and the M2 rails end at
x 195.048 um. Everything else is version 4's.

* The cell changes are version 4's: ``hold16238``, ``hold16224`` and
  ``hold16226`` HB4xp67 to HB1xp67, ``hold15187`` HB4xp67 to HB3xp67;
  9 nets routed again, one of them from the eco stage's violation.
* Route of those 9 nets: 90, 30, 30, 30, 4, 3, 3, 1, 1 and 0 violations
  (the first iterations against the strips, then clean).
* Flow's view after it: setup -68.0 ps (``scan_in`` paths, false in
  func), hold +0.2 ps, no slew, capacitance or fanout miss.

Sign-off of the top
===================

``make signoff-top`` (8 jobs) on the final stage of version 5:

* First run: **SIGNOFF FAIL pge_top: 29 passed**; failed: record. The
  recorded figures were r28's (cell area 5,443.6 um2 and 28,586
  synthesis cells against 5,601.3 and 29,469). routing passed (6 of 6,
  no marker), drc passed, slack 45 of 45.
* The top's rows of ``runs/signoff.csv`` were replaced with that run's
  figures: 29,469 synthesis cells, 5,601.34 um2 of cells, 450,567 um of
  wire, 208.365 mW, setup +5.541 ps, hold +9.804 ps, 31,746 timed
  endpoints, 1.9875 payloads per cycle.
* Second run, same database and recorded figures (commit ``066d042``):
  **SIGNOFF PASS pge_top: 30 passed** (not applicable: frozen, antenna,
  rebuilt, faults).

Figures of the first run (the second read the same database):

* slack: setup +5.5 ps in func at SS (``axi_rdata[244]`` into
  ``u_response_fanout/edge_data_q[244]``); hold +9.8 ps at SS
  (``scan_in[35]`` into the SI pin of
  ``u_reorder_window/u_slot_valid/g_bank[1].g_group[7].g_entry[6].bit_q``)
  and +9.9 ps at FF; shift mode +1,395.2 ps setup at SS.
* clocks: clock slew 28.8 ps at TT, port registers within 49.8 ps of
  the mean (limit 50 ps).
* ir: 1.67% of VDD (estimate, typical-only SRAM views).
* 450,567 um of wire, 474,345 vias, 0 router violations; DRC clean,
  LVS clean; power 208.4 mW.

The project's own checks and the hand-off
=========================================

On the final databases of r31's slice and r32's top, and on the
sign-off runs' folders:

* ``make netsim``: scan shift PASS at both levels, the four-state reset
  run PASS, BIST 29 of 29 sessions PASS (every macro, stuck-at 0 and 1).
* ``make scan-in-proof``: PASS, no cell depends on ``scan_in`` with
  ``scan_en`` and ``test_mode`` at 0, on both final netlists.
* ``make own-floorplan-final``: slice 58.9%, top 65.3% of the free rows
  at the end (reported; the targets hold at placement).
* ``make own-slvt-final``: SLVT share 4.9% (slice) and 4.5% (top)
  against 28%.
* ``make flat-timing``: **FAIL**. func at SS: setup +8.8 ps, hold
  **-14.8 ps** on one endpoint, ``scan_in[35]`` into the SI pin of
  ``u_reorder_window/u_slot_valid/g_bank[1].g_group[7].g_entry[6].bit_q``;
  func at FF: setup +203.9 ps, hold +3.8 ps (``payload_ready`` into
  ``u_output_stage/queue_data_q[117]``); shift: hold +28.2 ps at SS and
  +7.6 ps at FF.
* ``make views`` and ``make timing``: the hand-off views of both levels,
  and each level's timing on them (excerpt ``runs/r32_timing_excerpt.txt``):
  top func setup +5.5 ps at SS, hold +9.8 ps at SS and +9.9 ps at FF;
  shift setup +1,395.2 ps at SS, from ``rst_n`` to ``pair_ready``
  (r28: +5,465.9 ps; since the reset mend of r30 the port gates, which
  take the reset synchronizer's output, lie on that path). Its flat
  sessions on the views give the flat figures above.
* ``make ir-report``: the sums at each slice at 1.25 times peak are
  2.07% to 2.35% (VDD) and 2.03% to 2.33% (VSS) against 3%, highest at
  ``u_slice1``; ``make handoff-pictures`` drew the IR map again, and
  ``make bump-map`` matched ``doc/bump_map.txt`` (estimates, typical-only
  SRAM views).

The flat miss is the path that is also the top's worst hold in its own
sign-off (+9.8 ps at SS). Flat timing's port budgets count from the mean
clock arrival over every register, the slices' too: for this path's
minimum delay it lies at 478.5 ps at SS, where the top's sign-off puts it
at 503.1 ps, 24.6 ps later. The eco and touch-up passes shift the
inputs' minimum delays by the FF figure alone (-9.1 ps) at every corner,
so the SS shift (-28.7 ps for the late mean) was never applied to hold.
``scan_in``'s setup is false in func mode, and the scan-in proof shows
that no cell's next state depends on it there, so the miss changes no
state in func mode; it is still a miss of the flat check and stays open.
Mending it needs the SS shift for the ``scan_in`` minimum delays in
``flow/scripts/eco.tcl``; since every eco stage's key holds that
script, the top's five eco passes (about 2.5 hours) and the slice's eco
stage would run again. That was not done in this run.

Not done
========

* The flat hold miss above.
* A clean ``make signoff`` from an empty ``build/`` at the current RTL.
