.. ---------------------------------------------------------------------
.. r22_top_eco_clock_layers.rst  Runs r22 to r24: the top's eco stage
.. ---------------------------------------------------------------------

=====================================================================
Runs r22 to r24: branch buffers at their leaves, clock nets on M5-M7
=====================================================================

Aim: close the top's rows that r21 left (port skew, setup, one slew pin,
four spacing markers) with the eco stage alone, on r20's routed database
(``5_3_fillcell.odb``) and the signed-off r19b slice, as r21 did. Nothing
before the eco stage was run again. Each run is the eco stage of the
build at fourteen threads (``PGE_ECO_THREADS=14``).

Changes
=======

``eco.tcl`` gained steps that the top's settings switch on
(``pge_top/route.mk``); the slice's eco stage runs as before, and its
stage keys were set to the new script by hand, since it does the same for
the slice.

* ``PGE_ECO_CLOCK_MOVES=wire12195,wire12194`` (first pass, after the clock
  repeaters): the output stage's two branch buffers move to the centre of
  their leaf buffers, as in trial r21-t1 (55.7 and 65.9 um east).
* ``PGE_ECO_RESPACE='scan_in[26],scan_in[24]'`` (first pass): the buffer
  chains from the two ports to ``u_slice3`` are spread evenly along their
  way, each buffer keeping its column on the vertical leg.
* ``PGE_ECO_SLEW_GATES=1`` (second pass): gates that drive a slew miss on
  the extracted wires are sized to at least twice their drive, r21b's step.
* ``PGE_ECO_PORT_HOLD=15`` (second pass): an output port with under 15 ps
  of hold has its buffer swapped for the smallest delay cell that brings
  it there while its setup stays met (flat timing read ``scan_out[33]`` at
  -4.4 ps on r21, whose mean clock arrival counts the slices' registers).
* ``PGE_ECO_GUARD_BOXES`` (r22 only): obstructions for the detailed route
  on the tracks beside the slices' edges at r21's four spacing markers.
* ``PGE_ECO_STRUCTURE_LAYERS=M6-M7`` (r23 only), then
  ``PGE_ECO_STRUCTURE_CLOCK_LAYERS=M5-M7`` (r24): the layer range of the
  nets that the first pass's incremental global route routes again.

Run r22 (commit ``b84af25``)
============================

First pass: the route of 34 nets went 941, 191, 135, 74, 64, 63, 47, 46,
46, 27, 27, 21, 21, 19, 19 violations. On its extraction the output
stage's registers still came 49.4 ps (SS) and 54.2 ps (FF) after the
mean, where trial r21-t1 had read 38.7 and 41.4 ps. The arrival along the
branch showed why: the new wire from ``eco_clock_repeater_0`` to the moved
``wire12195`` (104 um) had its global route on M4 (102.6 um of M4),
while r21-t1's same wire ran on M6 (93.5 um), and the stage to
``wire12195``'s output took 60.2 ps at SS against r21-t1's 50.3. The
spread ``scan_in[26]`` chain read 171.6 ps from port to pin, as before
(now 30.3, 27.8, 37.5, 41.8 and 32.3 ps a stage): its stages were ruled
by the buffers' own delay, not by the wire.

Second pass: ``u_distributor/_2779_`` went to INVx4 and ``_2781_`` to
INVx6 for slew, 18 of 33 delay cells came out (all in ``u_slot_valid``),
and the route of 708 nets ended with 28 violations: the M4 guard box
beside ``u_slice2`` (196.028 to 196.128 um, y 65.5 to 67.5 um) lay on
the slice's pins there, and the nets ``net10607`` to ``net10619`` came
out shorted to the guard and, on M2 and M3, to the slice. The guard
beside ``u_slice3`` moved ``net10288``'s wire end 2 um down, still
0.061 um from the slice. The stage's last extraction read setup -11.0 ps
(``scan_in[26]``), hold +9.8 ps, no slew miss. The run was not taken to
the final stage.

Test of the first pass's global route
=====================================

The structure steps alone (clock repeaters, branch moves) on r20's route
at one thread, then the incremental global route, with the clock layer
range as the level sets it (M4 to M7) and as M6 to M7; guide lengths per
layer:

.. list-table::
   :header-rows: 1

   * - net
     - clock layers M4-M7
     - clock layers M6-M7
   * - ``eco_clock_repeater_0_net``
     - M6 103.7 um
     - M6 106.0 um
   * - ``eco_clock_repeater_1_net``
     - M4 100.3 um
     - M6 100.3 um
   * - ``eco_clock_repeater_2_net``
     - M4 26.8 um
     - M6 26.8 um

So the incremental global route applies the range to the nets that it
routes again, and with the level's range it chose M4 or M6 by
congestion, which r22 and r21-t1 had met as M4 and M6.

Run r23 (commit ``ebe1ffd``)
============================

``PGE_ECO_STRUCTURE_LAYERS=M6-M7`` for signal and clock nets alike: the
first pass's detailed route stopped in its first iteration with
DRT-0255 (maze route found no path) on ``slice_pair_valid[2]``,
``net10270``, ``clknet_0_u_scatter_crossbar/g_write[3].gclk``,
``eco_split_0_net`` and ``u_output_stage/net10537``, nets that reach the
slices' pins or run beside the bank columns. No figures.

Run r24 (commit ``e592836``)
============================

``PGE_ECO_STRUCTURE_CLOCK_LAYERS=M5-M7``: clock nets only, whose one
horizontal layer in that range is M6, while vertical runs keep M5.

First pass: the route of 34 nets went 1,040, 199, 133, 57, 45, 30, 30,
9, 9, 8, 8, 8 violations. On its extraction no port register was over
45 ps after the mean (the second pass's port-leaf step found none; r22
had listed the output stage's registers at up to 54 ps). Setup -58.1 ps
and hold -7.5 ps before repair, one slew pin.

Second pass: ``u_distributor/_2779_`` to INVx4, 19 of 35 delay cells
out, after which the setup repair found one endpoint left,
``u_slice3/scan_in[2]`` at -10.5 ps (the flow's constraints time
``scan_in`` on ``core_clk``; sign-off's func mode now holds it false, see
below), 2 hold buffers, no output port under 15 ps of hold. The route of
657 nets went 795, 132, 93, 33, 20, 20, 11, 11, 11, 11, 4, 4, 2, 2
violations; the two left are the router's own spacing between
``u_scatter_crossbar/net14073`` (M4) and ``u_slice2``, and ``net10288``
(M6) and ``u_slice3``, at the slices' west edges. The stage's last
extraction read setup -10.6 ps (that endpoint), hold +9.1 ps, no slew or
capacitance miss.

The final stage followed (``make flow-top-final``), and the sign-off run
(``--record``, which wrote r24's figures to ``runs/signoff.csv``) failed
on three things: two rows of ``signoff/pending`` under which nothing
failed any more (clocks and electrical), and the crossings check, which
took ``scan_in`` as an asynchronous input of func mode once its setup
paths were false there (32 crossings into the slices). With the two rows
taken out and a ``[[crossing]]`` entry of scheme ``other`` for
``scan_in`` in func mode, whose reason names the proof, the second run
ends in **SIGNOFF OPEN pge_top: 27 passed; open: routing, slack**
(``build/signoff-full/pge_top``). Against r21:

.. list-table::
   :header-rows: 1

   * - check
     - r21
     - r24
   * - setup, SS
     - -12.5 ps, 14 endpoints
     - -5.0 ps, 4 endpoints (``payload_ready`` into ``payload_data[48]``,
       ``[20]`` -2.2, ``[15]`` -0.6; ``axi_arready`` into
       ``u_read_merge/spare_line_q[15]`` -1.1)
   * - hold, FF
     - +2.4 ps
     - +10.1 ps
   * - port skew SS / TT / FF
     - 53.1 / 56.8 / 59.3 ps
     - 42.4 / 43.0 / 43.5 ps, met
   * - clock slew, TT
     - 55.0 ps
     - 55.3 ps
   * - slew, SS
     - 1 pin, 0.344 ns
     - met, worst ``u_distributor/_2781_/Y`` 0.3196 ns
   * - routing markers
     - 4 spacing
     - 2 spacing (``u_scatter_crossbar/net14073`` M4 at (196.1, 67.3) um,
       ``net10288`` M6 at (196.1, 126.7) um)
   * - crossings, DRC, LVS, IR
     - pass, pass, pass, 1.64% / 1.77%
     - pass, pass, pass, 1.64% / 1.77%

Own checks on r24's final databases: ``make netsim`` passes (scan shift
through every chain of both levels, the four-state reset run, BIST 29 of
29 sessions), the floorplan check passes (63.5%), the SLVT share is 4.0%,
``make scan-in-proof`` passes, and flat timing fails::

    flat_timing: mode func corner slow setup_wns -17.7 setup_tns -206.3 hold_wns 22.5 hold_tns 0.0
    flat_timing: mode func corner fast setup_wns 152.1 setup_tns 0.0 hold_wns -3.4 hold_tns -3.4
    flat_timing: mode shift corner slow setup_wns 5431.9 setup_tns 0.0 hold_wns 28.2 hold_tns 0.0
    flat_timing: mode shift corner fast setup_wns 5646.0 setup_tns 0.0 hold_wns 6.0 hold_tns 0.0

The worst flat paths are the top's own port paths (``payload_ready``
-17.7 ps, ``axi_arready`` -13.9 ps; ``scan_out[33]`` hold -3.4 ps), which
the top's sign-off reads at -5.0 ps, -1.1 ps and met: flat timing counts
the slices' registers into the mean clock arrival that the port budgets
start from. The routed picture is ``doc/images/pge_top_r24_routed.png``.
``make ir-report`` on r24's sign-off run and r19b's slice gives the same
sums as on r21 within 0.001 points (VDD 2.109% to 2.394%, VSS 2.069% to
2.374%, estimates on the SRAMs' typical-only views). The hand-off views
and their timing excerpt (``make views timing``) were not made again on
r24; those in the r21 record stand for r21.

Func mode: setup from ``scan_in`` is false
==========================================

Flat timing had read ``scan_in[26]`` into ``u_slice3`` at -52.4 ps on r21
(func, SS): past the slice's pin the path runs through two HB4xp67 hold
buffers of the slice's shift mode to a scan flop's SI pin, and the
slice's Liberty view gives that part about 26 ps more margin than the
flat run, which applies the 5% derates to the slice's own cells and
wires. The view is written with the flow SDC's derates set; whether
``write_timing_model`` carries them into its arcs was not checked, and
the 26 ps match 5% of the clock and data delays inside the slice on that
path. In func mode ``scan_en``
is 0 and every scan flop takes D, so the path is false there. The
exception, ``set_false_path -setup -from [input_ports scan_in*]`` in
``pge_top.func.sdc``, keeps hold checked; shift mode times the paths on
``scan_clk``. Its proof is ``scripts/scan_in_proof`` (``make
scan-in-proof``): the final netlists of both levels read in Yosys with the
cells' Liberty functions, the slices flattened into the top, ``scan_en``
and ``test_mode`` tied to 0, then constant propagation and ABC, after
which no cell is left on any ``scan_in`` bit. Constant propagation alone
leaves one: the SDFH flops' next state is written
``(!D * !SE) + (!D * !SI) + (SE * !SI)``, whose consensus term keeps SI
until ABC removes it. On r21's top and r19b's slice the proof passed in
two minutes; four bad inputs fail (``tests/cases/scan_in_proof``: no
netlist, ``scan_in`` on a D input, a scan flop enabled by another input,
no ``scan_en`` port). The flow reads only each level's flow SDC, so the
mode files left the flow's stage keys (``pge_flow_constraints``), and
the stage keys of both levels were set by hand to the new lists.

Run r25 (stopped)
=================

A third eco pass by hand on r24's routed database (the stage's own
session mechanism, ``PGE_ECO_FIRST=3`` on a copy of its ``5_route.odb``),
with ``PGE_ECO_PASSES=3`` and a delay-cell margin of 5 ps for that pass,
aimed at r24's -5.0 ps on ``payload_ready``. On its extraction the path
read -4.1 ps through ``u_output_stage/hold15234`` (HB4xp67), with 63.4 ps
of hold through the cell and 57.0 ps of rising delay at FF. The pass took
neither of its two candidate delay cells out (the step weighs the larger
of the rising and falling delay), and its setup repair stopped three
times on RSZ-0074 (``u_read_merge/_175_``, a net whose global route did
not reach all of its pins) and changed 5 cells. The run was stopped in
its detailed route, its settings were taken out again, and r24 stands.

Run r26: a third pass
=====================

Two steps of the eco stage, switched on for a third pass alone
(``PGE_ECO_PASSES=3``, ``PGE_ECO_DELAY_DOWNSIZE_P3=5/10``,
``PGE_ECO_OBS_WIDTH_P3=pge_slice/0.1``), so that passes 1 and 2 stay
r24's:

* ``eco_delay_cell_downsize``: a delay cell (HB1xp67 to HB4xp67) on a
  path of under 5 ps of setup slack takes the smallest of its family that
  keeps 10 ps of hold through it. A test on r24's database with its
  extraction changed nine HB4xp67 into HB1xp67, among them
  ``u_output_stage/hold15234`` (setup on its path -4.1 to +85.3 ps, hold
  63.4 to 37.3 ps), and left ``u_slice3/scan_in[2]`` (flow constraints
  only) as the one failing endpoint.
* ``eco_slice_obstruction_width``: for the detailed route, the slice's
  obstructions on the routing layers get a design-rule width of 0.1 um,
  so that the router spaces wires from them as from wide metal, as
  sign-off does; the width goes back to none after the route.

The pass ran by hand in the stage's own mechanism for later passes
(``PGE_ECO_FIRST=3`` and ``PGE_ECO_INPUT`` on a copy of r24's
``5_route.odb``, which is the database that r24's second pass hands on),
so a ``make`` from scratch runs the same three passes; the stage key was
then set to the new settings. The pass made the nine cells smaller,
found no other repair, and routed 27 nets: 107, 13, 2, 2, 2, 2, 2
violations, the two left being the same wire ends beside ``u_slice2``
and ``u_slice3``, which the router now reported on its own but did not
clear; why it could not was not read. Its extraction
read setup -10.6 ps (``u_slice3/scan_in[2]``, flow constraints only),
hold +8.6 ps, no slew miss.

A ``make flow-top-final`` started before the slice's stage keys had been
set to the new ``eco.tcl`` ran the slice's eco stage, whose first step
removed the slice's ``5_4_*`` and ``6_*`` files, and was stopped within
seconds; the slice's ``5_route.odb`` was untouched. The slice's final
stage and views were then made again from it: the new ``6_final.v``
equals its sign-off folder's netlist, and the four view files have the
same SHA-256 as the top's floorplan key records. A second start, with
the top's eco key not yet set, ran the top's eco stage for some seconds
and removed r24's ``6_*`` files; ``5_route.odb`` (r26's) was untouched.

The final stage followed, and the first sign-off run ended in **SIGNOFF
FAIL pge_top: 26 passed; failed: levels; open: routing, slack**: no run
of the slice's own had judged the slice's GDS since it was written again
(see above), and its power figure (72.1 mW) then left the four slices
out. The slice's sign-off run on the new GDS ends in **SIGNOFF PASS
pge_slice: 29 passed** (``build/signoff-full/pge_slice``), and the top's
second run (``--record``, which wrote r26's figures to
``runs/signoff.csv``) in **SIGNOFF OPEN pge_top: 27 passed; open:
routing, slack** (``build/signoff-full/pge_top``, commit ``eecb33b``).
Everything reads as r24, except setup:

.. list-table::
   :header-rows: 1

   * - check
     - r24
     - r26
   * - setup, SS
     - -5.0 ps, 4 endpoints, TNS -8.9 ps
     - -4.0 ps, 10 endpoints, TNS -20.0 ps (``axi_arready`` into
       ``u_read_merge/address_line_q[4]`` -4.0, ``[11]`` -3.4,
       ``axi_arid[1]`` -2.9; ``payload_ready`` into
       ``u_output_stage/queue_data_q[176]`` -2.6, ``[133]`` -1.8)
   * - hold, FF
     - +10.1 ps
     - +10.1 ps
   * - port skew SS / TT / FF
     - 42.4 / 43.0 / 43.5 ps
     - 42.4 / 43.0 / 43.5 ps
   * - routing markers
     - 2
     - the same 2

The ``payload_ready`` path into ``payload_data[48]`` is met now, but the
route of the third pass moved other port paths into the miss: the worst
slack improved by 1 ps and the failing endpoints went from 4 to 10.
``make netsim`` passes on r26's netlists (scan, reset, BIST 29 of 29).
Flat timing and the scan_in proof were not run on r26; their figures
above are r24's.

Next
====

* The port paths from ``axi_arready`` and ``payload_ready`` move in and
  out of a few ps of miss with each route; a setup margin on the eco
  stage's repair of port paths, judged on its own extraction, is the
  next step, before the flat run's reference is settled.

* Setup on ``payload_ready``: size the delay cells on near-failing setup
  paths down (HB4xp67 to HB3 or HB2) where hold keeps its margin, rather
  than taking them out; or keep the output stage's clock early from the
  tree stage on, so that the hold repair never puts them there.
* The two spacing markers: a wire that ends beside a slice's obstruction
  needs the wide-metal spacing there; the slice's abstract could carry
  it (an obstruction the router takes as wide), which means building the
  top again on the new abstract.
* Flat timing counts the slices' registers into the mean clock arrival;
  either the top's port budgets leave that margin (about 13 ps at SS,
  over 18 ps at FF on ``scan_out[33]``), or the flat run takes the top's own
  reference; this is open.
