.. ---------------------------------------------------------------------
.. r31_top_eco_new_route.rst  Run r31: the top's eco on the new route
.. ---------------------------------------------------------------------

=====================================================================
Run r31: the top's eco stage on the route of the mended RTL
=====================================================================

Aim: take the top from run r30's detailed route (the RTL of commits
``f6eec19`` and ``d5aa7be``) through its eco stage, final stage and a
full sign-off run, and sign the slice off again at the same RTL. The
build folder of r30 was still on the machine, so the top resumed from
its route.

Settings
========

The eco stage's settings of run r28 named three cells and nets of r27's
netlist (``u_output_stage/net10537``, ``wire12195``, ``wire12194``),
none of which is in the new netlist. They left ``route.mk``
(``PGE_ECO_SPLITS`` and ``PGE_ECO_CLOCK_MOVES``, commit ``46961da``);
r28's full settings are kept in ``flow/pge_top/route_r28_eco.mk``,
which no build reads, and run at commit ``bec3315``.

The fifth pass's flat-timing shift was r27's. It was measured anew on a
copy of the database after the first pass (the trial of run r30, whose
first pass this run repeated exactly), in sta, with the r19b slice's
final netlist and SS and FF parasitics and func mode's constraints, and
in a second session with the slice's timing views:

==========================  ==========  ==========
mean clock arrival          SS          FF
==========================  ==========  ==========
top session (views)         543.0 ps    357.3 ps
flat, all registers         514.3 ps    348.2 ps
flat, 6,405 top registers   543.2 ps    357.4 ps
flat, 21,700 slice ones     505.7 ps    345.4 ps
==========================  ==========  ==========

So the flat mean now lies 28.7 ps (SS) and 9.1 ps (FF) before the
top's, where on r27 it lay 12.8 and 35.6 ps after it: the top's tree
clocks the slices early (r30: 18.0 ps at SS, 36.0 ps at FF). An earlier
mean makes the outputs' setup and the inputs' hold harder, which the old
procedure did not constrain. ``eco_flat_port_shift`` now takes either
sign (commit ``0d2cb98``), and passes 2 to 5 all repair against
-28.7/-9.1.

Changing ``eco.tcl`` changed the slice's eco key too, so the slice's eco,
final and views stages ran again (48, 6 and 3 minutes). They gave r19b's
figures again (eco +35.6 and +45.2 ps setup, +10.1 ps hold), and the
top's floorplan key, which holds the views' content, did not change.

The eco stage
=============

Five passes at fourteen threads, each in a session of its own, on the
flow's constraints plus the flat shift from pass 2 (flow's extraction,
SS and FF):

=====  ==========================  ===============================  =========
pass   setup WNS / TNS after       hold WNS / TNS after             route
=====  ==========================  ===============================  =========
in     -64.0 / -3,262.2 ps         -48.0 / -1,015.9 ps              3
1      -67.7 / -2,841.3 ps         -31.1 / -641.3 ps                3
2      -68.1 / -7,076.2 ps         -0.9 / -1.7 ps                   3
3      -68.0 / -1,564.1 ps         +0.2 ps                          3
4      -68.0 / -375.4 ps           +0.2 ps                          1
5      -68.0 / -236.2 ps           +0.2 ps                          1
=====  ==========================  ===============================  =========

The worst setup path throughout is ``scan_in[26]`` into
``u_slice3/scan_in[2]`` on core_clk, which func mode holds false (its
proof is ``make scan-in-proof``) and shift mode times at 10 ns. On the
fifth pass's input the worst register-to-register path at SS read
+8.8 ps (``u_slot_valid``'s ``quarter_valid_q[30]``, an sta session on
the pass's own parasitics).

* Pass 1 (structure) was the trial of r30: 3 clock repeaters on
  ``clknet_2_2_0_clk_regs`` and the ``scan_in[26]``/``scan_in[24]``
  chains spread.
* Pass 2 removed 16 of 36 delay cells on failing setup paths and put
  163 hold buffers in (30 more ahead of single pins). Its setup repair
  stopped on RSZ-0074 (no global route to every pin) at
  ``u_output_stage/_0189_`` and ``bank_read_word[3]``, and left 29
  endpoints.
* Passes 3 to 5 made 16, 5 and 4 delay cells smaller on paths under
  5 ps of setup. Their setup repair stopped each time on RSZ-0074 at
  ``u_output_stage/net15186`` (the output of the delay cell
  ``hold15187`` on ``payload_ready``'s way), so it changed nothing, and
  their hold repair (10 ps margin) put new HB4xp67 cells on paths from
  ``payload_ready`` (9 in pass 5).
* The fifth pass's route left 1 violation: M2 spacing at x 196.121 um,
  y 26.145 um, between ``slice_pay_slot[47]`` and ``u_slice2``'s west
  edge.

The stage's first session was killed by the kernel's out-of-memory
killer at 15:54, while it waited for the second pass's session (each
pass's session waits for the next, and sta sessions of about 6 GB ran
beside them). The later passes ran on and the fifth wrote
``5_route.odb``; the first session had only its own input file left to
delete. ``eco.done`` was then set by hand, since make had seen the
killed session's exit status.

First sign-off of the top (eco output, killed after 17 checks)
==============================================================

``make signoff-top`` on the final stage of the eco's database:

* slack: FAIL, setup func SS -18.5 ps, ``payload_ready`` into
  ``u_output_stage/queue_data_q[143]``; 17 of 15,697 endpoints, -86.4 ps
  in all. The path runs through ``hold15752`` (BUFx2, 64.5 ps) and
  ``hold16238`` (HB4xp67, 157.1 ps). Hold passed.
* routing: FAIL, the one M2 marker of the eco's route.
* lock, placement, size, grid, structure, design, crossings,
  electrical, parasitics, corners, equiv, bench, clocks, sdc, rtl,
  coverage, lvs, gatesim, power and ir passed.

The run was stopped there, before drc, mutants and the rest, to give the
touch-up its cores.

The touch-up stage
==================

A sixth pass of ``eco.tcl`` as a stage of its own (``flow-top-touchup``,
commit ``9307ecc``). It starts from the eco stage's database, kept as
``5_4_eco_out.odb``, so each version below started from the same
database. All take the fifth pass's guards and shift, a setup margin of
5 ps and a hold margin of 0 for the repair.

=======  ======================================  ============================  ==========
version  delay cells made smaller                flow's view after             route
=======  ======================================  ============================  ==========
1        paths under 5 ps, 10 ps of hold kept:   -68.0 / -200.5 ps setup,      1 (M2,
         4 of 6                                  +0.2 ps hold                  y 26.145)
2        under 15 ps, 1 ps kept: 56 of 61        -68.0 / -146.1 ps, +0.2 ps    1 (M2,
                                                                               y 26.649)
3        under 3 ps, 1 ps kept: 4 of 5           stopped                       43 (M2
                                                                               guard)
4        under 3 ps, 1 ps kept: 4 of 5           -68.0 / -146.1 ps, +0.2 ps    1 (M2,
                                                                               y 26.145)
=======  ======================================  ============================  ==========

* Version 1 (``hold16238`` HB4xp67 to HB1xp67: setup -18.7 to +70.6 ps,
  hold 61.3 to 31.1 ps; ``hold16224``, ``hold16226``, ``hold16232``
  likewise) took sign-off's setup from -18.5 to -5.4 ps (13 endpoints,
  -49.3 ps in all), all through ``u_output_stage/hold15187`` (HB4xp67,
  132.1 ps), which 10 ps of hold on the flat-shifted constraints kept.
  Its route kept the eco's M2 marker through 14 iterations. The full
  sign-off run of that database (``make signoff-top``, niced beside
  version 2) read **SIGNOFF FAIL pge_top: 27 passed**; failed: slack
  (the -5.4 ps above), routing (the M2 marker) and record (the top's
  recorded figures are r28's: cell area 5,601.3 against 5,443.6 um2,
  synthesis cells 29,469 against 28,586). Hold +10.0 ps at FF
  (``bank_read_word[5]`` into a window bank's read address), output hold
  +42.5 ps, worst slew 0.3191 ns at SS, clock slew 28.8 ps at TT, port
  registers within 49.7 ps of the mean at FF (45.4 at TT, 42.7 at SS)
  against 50 ps, static IR drop 1.67% (VDD) and 1.61% (VSS), power
  208.4 mW, 450,540 um of wire; DRC, LVS, equiv, gatesim, bench, mutants
  and coverage passed.
* Version 2 guarded M2 from y 25.9 to 26.4 um beside ``u_slice2``. It
  made ``hold15187`` an HB3xp67 (setup -5.1 to +25.6 ps, hold 11.8 to
  2.7 ps) and 55 other cells smaller, many of them in series pairs and on
  paths that had 6 to 15 ps of setup, down to 3 ps of hold inside the
  top. The marker moved to y 26.649 um, just above the guard: the
  router reaches ``u_slice2``'s M4 pin for ``pay_slot[3]`` over M2.
* Version 3 narrowed the cells to paths under 3 ps of setup (4 of 5
  made smaller) and guarded M2 along the whole west edge of ``u_slice2``
  (x 195.6 to 196.128 um), where no cell stands (the nearest, a tap, ends
  at x 195.048 um) and the slice has pins on M4 and M6 only. Its route
  went 203, 143, 143, 70, 44 and 43, all M2 shorts against the guard's
  temporary obstruction: wires of other nets reach the slice's M4 pins
  over M2 there. It was stopped in its sixth iteration.
* Version 4, the committed one, is version 3 without the M2 guards
  (commit ``b0b7a86``). It made ``hold16238``, ``hold16224`` and
  ``hold16226`` HB1xp67 as version 1 did, and ``hold15187`` an HB3xp67
  (setup -5.1 to +25.6 ps, hold 11.8 to 2.7 ps on the flat-shifted
  constraints, so about 11.8 ps on the top's own). On the flow's
  constraints only the ``scan_in`` paths, false in func, missed setup
  after it (-146.1 ps in all). Its route of 9 nets went 70 and then 1,
  the M2 marker at y 26.145 um.

Sign-off of the committed stages
================================

``make signoff-top`` on the final stage of touch-up version 4:

* slack: **PASS**, 45 of 45. Setup +6.6 ps in func at SS
  (``axi_rdata[244]`` into ``u_response_fanout/edge_data_q[244]``), hold
  +10.0 ps at FF (``bank_read_word[5]`` into a window bank's read
  address), both modes.
* routing: FAIL, the M2 marker of ``slice_pay_slot[47]`` at x 196.121,
  y 26.145 um.
* record: FAIL, the top's recorded figures are r28's (cell area
  5,601.3 against 5,443.6 um2, synthesis cells 29,469 against 28,586).
* Every other check passed: lock, placement, size, grid, structure,
  equiv, design, parasitics, electrical (worst slew 0.3191 ns at SS),
  corners, crossings, macros, rtl, bench, coverage, power (208.4 mW),
  exceptions, constrained, clocks (clock slew 28.8 ps at TT, port
  registers within 49.7 ps of the mean at FF against 50 ps), sdc, ir
  (1.67% VDD, 1.61% VSS), gatesim, lvs, mutants, drc (258 rules), levels
  and goals: **SIGNOFF FAIL pge_top: 28 passed**; failed: routing,
  record. 450,540 um of wire.

The slice's sign-off
====================

``make signoff-slice`` on the slice's final database of r30 read SIGNOFF
FAIL on the record check alone: its recorded power (34.762 mW) and
sustained-rate figure were of the bench before r30, whose activity
differs (34.038 mW now). With those two figures recorded anew (commit
``c829fe9``), the run on the rebuilt final database (after the slice's
eco stage ran again, above) read **SIGNOFF PASS pge_slice: 29 passed**:
setup +39.2 ps at SS, hold +10.1 ps at FF, as r19b.

Not done
========

* The top does not sign off at the current RTL: the routing marker and
  the record check (above).
* Flat timing, the scan_in proof, ``make netsim``, the SLVT share, the IR
  report at 1.25 times peak and the hand-off views were not run on r31's
  databases.
* The top's recorded figures in ``runs/signoff.csv`` were left at r28's,
  since no r31 top run signed off.
* A clean ``make signoff`` from an empty ``build/`` was not run at the
  current RTL.
