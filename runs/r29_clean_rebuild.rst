.. ---------------------------------------------------------------------
.. r29_clean_rebuild.rst  Run r29: make signoff from a clean clone
.. ---------------------------------------------------------------------

=====================================================================
Run r29: ``make signoff`` from a clean clone
=====================================================================

Aim: the release's clean run. A clone of the repository in another
folder, with its own empty ``build/``, runs ``make signoff`` at the pinned
thread counts; its figures are then compared line by line with the
README's table, which came from the staged runs r19b (slice) and r28
(top).

How it ran
==========

The run went over a stop of the machine and an error, and was taken up
again each time with ``make signoff``, which starts each stage again whose key or
inputs changed and skips the rest:

* started on commit ``faf9d27``, pulled to ``093e5a7`` before its slice
  reached the eco stage (so that the eco stage read the committed
  ``eco.tcl``); the slice ran to its views, the top to its detailed route,
  which the first stop cut at iteration 24;
* pulled to ``f60f894`` (records only), the top's detailed route again
  from its start (30 iterations, 13 violations left, 448,531 um of wire
  and 466,053 vias; the route stage in r28's build folder: 14
  violations, 447,553 um, 466,261 vias), then the top's eco stage, which stopped in its first pass (see
  below);
* pulled to ``4322ebb``, which changes ``eco.tcl``; the slice's eco stage
  and everything after it ran again, and the top's eco stage from its
  first pass.

The slice
=========

Its slice gave the same figures as r19b's build at every stage
(legalized HPWL 208,613.3 um, global-route wire length 382,445 um,
detailed route 307,742 um and 478,170 vias, eco passes +35.6 and
+45.2 ps of setup and +10.1 ps of hold on the stage's extraction), and
its final netlist and four view files (LEF, Liberty at three corners) are
byte for byte those of r19b; its GDS and SPEF differ in their date
stamps. Its sign-off run with ``--release`` on commit ``f60f894`` gave
**SIGNOFF PASS pge_slice: 29 passed** with r19b's figures (setup
+39.2 ps, hold +10.1 ps).

The top
=======

Synthesis through the placement repair gave the same database as r28's
build (the flow's hash of ``3_4_place_resized.odb``), but the detailed
placement stage's mirroring step flipped 4,923 instances where r28's
build flipped 4,924, and the figures part from there by small amounts
(global-route wire length 524,950 against 525,194 um). The same stage
run twice more from r28's ``3_4_place_resized.odb`` with r28's checkout
flipped 4,924 both times; what in the clone's path changes the step was
not found.

The eco stage's first pass stopped
----------------------------------

The first pass (the structure pass: 2 buffers sized for slew, one net
split, 2 clock repeaters, 9 buffers spread on ``scan_in[24]`` and
``scan_in[26]``'s ways, 2 clock buffers moved to their sinks; 16 cells
changed, 32 nets to route) stopped in its detailed route of the whole
block at 40% of the first iteration::

    [ERROR DRT-1231] Pin u_reorder_window/u_slot_valid/g_bank\[5\].g_group\[1\].g_entry\[20\].bit_q$_DFF_P_/SE does not have access point
    Error: eco.tcl, 1836 DRT-1231

What was read and tried, on a copy of the stage's work folder and a
database written just before that route:

* The flop and its scan-enable net were not changed by the pass; the
  nearest changed cell, a new clock repeater, lies 7.8 um east of the
  flop and two rows up. In both the route stage's
  ``5_3_fillcell.odb`` and the database before the eco route, the pin
  holds one preferred access point and its net a wire and 37 guides; the
  pins of the nets to route that hold no access point are the 13 of new
  cells and slice pins, as after every pass.
* The router's own pin access in that session reported no pin without
  an access point (``#stdCellPinNoAp = 0``). Running ``pin_access`` over
  the whole block before the route did not help: the route stopped at
  the same pin.
* With the scan-enable net's wire destroyed before the route, the route
  went past the point and through its iterations. Started again in the
  same session after the error, with the wire destroyed then, it went on
  as well: 959, 322 and 267 violations after three iterations of four,
  where the stage runs fourteen.

So the stage now takes the error up itself (``eco_detailed_route`` in
``flow/scripts/eco.tcl``): it reads the pin from the router's printed
line, destroys the wire of that pin's net and starts the route again, at
most four times (``PGE_ECO_ACCESS_RETRIES``); any other error, or a pin
whose net has no wire, stops the stage as before. Why the router loses
the access point of an unchanged pin was not found; the tool is
OpenROAD 26Q2 as installed.

After the change
----------------

With ``4322ebb`` the slice's eco stage ran again (its key holds
``eco.tcl``); its passes printed the same figures as before and its four
view files came out byte for byte the same again. Its sign-off run with
``--release`` on ``4322ebb``: **SIGNOFF PASS pge_slice: 29 passed**.

The top's first pass stopped on the same pin, destroyed the wire of
``u_reorder_window/u_slot_valid/net432_tree_1_45811989`` and routed
again. Its route of the whole block then went 959, 322, 267, 241, 200,
191, 180, 177 and 164 violations, and stayed at 164 through its
fourteenth iteration: 80 shorts, 42 end-of-line keep-out, 20 metal
spacing, 12 end-of-line spacing and 10 cut spacing markers. The nets in
most of them are the split net ``u_output_stage/net10537`` and the new
``eco_split_0_net``, the scan-enable net
``u_reorder_window/u_slot_valid/net432_tree_1_15911690``, the clock net
``clknet_2_2_0_clk_regs`` that the new repeaters drive, and crossbar and
response nets, most of them along the east edge of ``u_slice1``
(x 146 to 152 um, y 75 to 107 um). The pass left setup at -60.4 ps
(TNS -186.8 ps) and hold at -4.3 ps on the flow's constraints. The
second pass (155 cells changed, 412 nets routed, 96 of them from the
first pass's violations) went 2,466, 320, 262, 166, 143, 141, 141,
139, 131, 131 and 125, and was killed by the kernel's out-of-memory
killer in its twelfth iteration, when a diagnostic run beside it (below)
took the machine's memory; the ``make signoff`` steps after it started
the top's eco stage again from its first pass, and that restart was
stopped by hand by mistake. A last restart, under the ``own-checks``
step, was running when this record was written; no sign-off run of the
clean top exists.

A diagnostic run on a copy of the top's work folder ran the first pass
alone at seven threads without the split and the named clock-buffer
moves (``PGE_ECO_SPLITS`` and ``PGE_ECO_CLOCK_MOVES`` left out; 13 cells
changed, 28 nets to route). It stopped on DRT-1231 at the same pin, took
it up the same way, and its route went 863, 242, 212 and 178 in its
first four iterations before it was stopped. So neither the error nor
most of the markers come from those two settings alone.

What this shows
===============

The five eco passes in ``flow/pge_top/route.mk`` had not run one after
another from a fresh route before this run. r28's database came through
the first two passes in earlier runs, with earlier versions of
``eco.tcl``, and passes 3 to 5 ran by hand on copies of the databases
before them (record r27/r28). Some of the passes' settings also name the
nets and cells of that lineage: the split net
(``PGE_ECO_SPLITS=u_output_stage/net10537@151.0,105.0``), the clock
buffers moved to their sinks (``PGE_ECO_CLOCK_MOVES=wire12195,wire12194``)
and the flat-timing shift of the fifth pass (12.8 / 35.6 ps, measured on
r27). In this run those names still reach the same nets and cells, but
the placement under them differs, and the first pass's route does not
converge, with those two settings or without them. A clean ``make`` is therefore not shown to rebuild r28's top
at any path (at r28's own path its first two passes would run on the
current ``eco.tcl``, not on the versions that made r28's lineage), and
the committed eco stage is not yet shown to close the top from its route
stage.

Not done: which of the first pass's changes puts its markers there was
not found (the diagnostic run was stopped after four iterations), the
cause of DRT-1231 inside the router was not found, and no pass after the
second ran.
