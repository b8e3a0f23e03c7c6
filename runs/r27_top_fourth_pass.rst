.. ---------------------------------------------------------------------
.. r27_top_fourth_pass.rst  Runs r27 and r28: the top's fourth and fifth eco passes
.. ---------------------------------------------------------------------

=====================================================================
Runs r27 and r28: the top signed off, then flat timing's port paths
=====================================================================

Aim: close the top's last two sign-off rows that r26 left (setup -4.0 ps
on 10 port paths, 2 spacing markers beside the slices' west edges) in the
eco stage alone, on r26's routed database and the signed-off r19b slice.
Nothing before the eco stage was run again. Each pass runs at fourteen
threads (``PGE_ECO_THREADS=14``) by hand in the stage's own mechanism for
later passes (``PGE_ECO_FIRST``, ``PGE_ECO_INPUT`` on a copy of the
``5_route.odb`` that the pass before wrote, ``PGE_ECO_STAGE_DRC`` its
route report), so that a ``make`` from scratch runs the same passes; the
slice's and the top's stage keys were then set to the new script and
settings by hand.

Reading r26
===========

* Setup. The eco stage's timer, given sign-off's SS parasitics and the
  flow's constraints, read ``axi_arready`` into
  ``u_read_merge/address_line_q[4]`` at -3.1 ps, where sign-off read
  -4.0 ps (the rest is sign-off's clock-gate views), and the same with
  the func constraints. So the stage sees these paths; r26's third pass
  had simply been the last. Its log shows how it made them: its setup
  repair found only ``u_slice3/scan_in[2]`` failing (flow constraints,
  false in func mode), and its hold repair then inserted 3 buffers to
  bring ``u_read_merge/address_line_q[11]`` and others from 9.1 to 10 ps
  of hold, on the ``axi_arready`` paths, whose setup its route then took
  under zero.
* Routing. Both markers are a via at the end of an M5 wire on the last
  M5 track west of ``u_slice2`` and ``u_slice3`` (x 196.032 to
  196.056 um, the slices' edge at 196.128 um): ``net14073``'s VIA45 at
  y 66.54 um, whose M4 landing ends at x 196.067 um, and ``net10288``'s
  VIA56 at y 127.25 um, whose M6 landing ends there too, 0.061 um from
  the slice's obstruction, under the wide-metal spacing of 0.072 um. The
  M5 wire itself keeps 0.072 um. On the slices' east edges (149.472 um)
  the nearest M5 track that wires use, 149.580 um, keeps 0.085 um with its
  via landings, and no wire uses the two tracks nearer.

Run r27: a fourth pass (commit ``719b1d0``)
==========================================

``PGE_ECO_PASSES=4`` with, for the fourth pass alone:

* ``PGE_ECO_SETUP_MARGIN_P4=5``: setup and hold repair with a setup
  margin of 5 ps, which the hold repair keeps on the paths that it
  delays.
* ``PGE_ECO_DELAY_DOWNSIZE_P4=5/10`` and ``PGE_ECO_OBS_WIDTH_P4``, the
  third pass's steps.
* ``PGE_ECO_GUARD_BOXES_P4``: M5 guards from x 196.044 to 196.092 um over
  ``u_slice2``'s height (y 0 to 100.44 um) and over ``u_slice3``'s from
  y 111.0 um, with a design-rule width of 0.024 um (M5's minimum), so that
  the next track west keeps its minimum spacing to the guard and not the
  wide-metal one. The guards stop 0.036 um short of the edge: the router
  reaches the slices' M4 pins there with vias on the track inside the
  edge (``u_output_stage/_1415_``, ``u_response_fanout/net10797``), which
  stay open. Between y 110.16 and 111.0 um wires come off M5 to
  ``u_slice3``'s corner pins (``u_response_fanout/net10936``) with no
  marker at sign-off, and are left alone. Trial r21b had guarded eight
  tracks and pushed a net onto a VDD pin.

The pass (13 minutes): three delay cells on failing setup paths made
smaller (``u_read_merge/hold15235`` HB4xp67 to HB1xp67, setup -3.1 to
+83.1 ps, hold 70.3 to 38.5 ps; ``u_output_stage/hold15237`` and
``hold15239`` likewise), no setup repair beyond them, 2 hold buffers, and
a route of 9 nets: 119, 29, 16, 2, 2, 0 violations. Its extraction read
setup -10.6 ps on ``u_slice3/scan_in[2]`` alone (flow constraints, TNS
-10.6 ps), hold +7.7 ps, no slew or capacitance miss.

Sign-off (``signoff run signoff/pge_top.toml -j 12 --out
build/signoff-full/pge_top --record``): the first run failed slack and
routing only because nothing failed under their pending rows; with the
rows out, the second ends in

    SIGNOFF PASS pge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r26
     - r27
   * - setup, func, SS
     - -4.0 ps, 10 endpoints
     - +5.8 ps (``payload_ready`` into
       ``u_output_stage/payload_data[42]``), shift +5.4 ns
   * - hold, FF
     - +10.1 ps
     - +9.5 ps (``axi_arready`` into ``u_read_merge/address_line_q[6]``)
   * - routing markers
     - 2
     - none; DRC and LVS clean
   * - cell area, power
     - 5,443.5 um2
     - 5,443.6 um2, 211.2 mW (sign-off's figure)

Own checks on r27: the floorplan check passes (top 63.5%, slice 58.9%,
reported only), SLVT 4.0% (top) and 4.9% (slice). Flat timing on the
hand-off views of r27 (``make timing``, the views' extracted wires):

::

    flat_timing: mode func corner slow setup_wns -6.9 setup_tns -15.8 hold_wns 22.5 hold_tns 0.0
    flat_timing: mode func corner fast setup_wns 176.0 setup_tns 0.0 hold_wns -3.4 hold_tns -3.4
    flat_timing: mode shift corner slow setup_wns 5442.8 setup_tns 0.0 hold_wns 28.2 hold_tns 0.0
    flat_timing: mode shift corner fast setup_wns 5646.1 setup_tns 0.0 hold_wns 6.0 hold_tns 0.0

The five func setup misses are top port paths (``payload_ready`` into
``u_output_stage/payload_data[42]`` -6.9, ``[33]`` -4.4, ``[58]`` -1.3,
``[57]`` -0.5; ``axi_rid[5]`` into ``u_response_fanout/edge_valid_q[2]``
-2.7 ps) and the hold miss is ``scan_out[33]``. Flat timing's mean clock
arrival, which counts the slices' registers, came 12.8 ps after the
top's at SS (the input external delay of 998.1 against 985.3 ps on the
same path) and 35.6 ps after it at FF (early arrivals: 330.3 against
294.7 ps).

Run r28: a fifth pass against flat timing's mean
================================================

``PGE_ECO_PASSES=5`` with, for the fifth pass alone:

* ``PGE_ECO_FLAT_SHIFT_P5=12.8/35.6`` (``eco_flat_port_shift``): after
  the flow's constraints, the maximum delays of the 402 inputs with port
  budgets (``pair_*``, ``payload_ready``, ``axi_*``, ``bist_start``) are
  raised by 12.8 ps and the minimum delays of all 173 outputs lowered by
  35.6 ps, as further constraints from the same reference pin, so that
  the repairs see the port paths as flat timing does. ``scan_in`` (setup
  false in func mode), ``rst_n`` and the test inputs keep the flow's
  constraints, as do setup at the outputs and hold at the inputs, which
  the later flat mean eases.
* ``PGE_ECO_SETUP_MARGIN_P5=5``, ``PGE_ECO_DELAY_DOWNSIZE_P5=5/10``,
  ``PGE_ECO_OBS_WIDTH_P5`` and ``PGE_ECO_GUARD_BOXES_P5``: the fourth
  pass's steps and guards.

The pass's view before repair: setup -10.6 ps (``u_slice3/scan_in[2]``,
flow constraints), TNS -22.3 ps, hold -9.6 ps at ``scan_out[33]``
(core_clk, FF). It took out ``u_response_fanout/hold15191`` (hold 52.2 ps
through it, 42.1 ps of delay; the ``axi_rid[5]`` path), made four
HB4xp67 on failing setup paths HB1xp67 (``u_output_stage/hold14785``,
setup -6.0 to +82.8 ps and hold 66.5 to 37.0 ps; ``hold14765``,
``hold14898``, ``u_read_merge/hold15240``), sized ``wire12059`` from
BUFx6f to BUFx12f in its setup repair, and its hold repair put two
HB4xp67 in: ``hold15242`` ahead of ``scan_out_buffer_33`` and
``u_read_merge/hold15243``. The route of 13 nets went 14, 9, 0
violations; its extraction read setup -10.6 ps (``scan_in[2]`` alone
over -1.3 ps of TNS elsewhere, on the shifted constraints), hold +9.6 ps.
The pass took about 14 minutes.

The pass ran twice. The first try read each output's hold in the step
that swaps port buffers for delay cells from the first path group alone;
for ``scan_out``, which is timed on both clocks, that is scan_clk's,
whose minimum delay the shift leaves at 0 (a test on r27's database
with sign-off's parasitics: -9.6 ps on core_clk, +26.0 ps on scan_clk).
The step now takes the worst group (``eco_port_slack``), and the second
try, from r27's ``5_route.odb`` again, wrote the same cells and the same
extraction figures, since the hold repair had already mended
``scan_out[33]``. The second try's database is r28.

Sign-off (``--record``, figures in ``runs/signoff.csv``):

    SIGNOFF PASS pge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - setup, func, SS
     - +5.8 ps
     - +5.9 ps (``u_slot_valid/fetch_row_q[3]`` into
       ``quarter_valid_q[9]``)
   * - hold, FF
     - +9.5 ps
     - +10.2 ps (``u_pair_input/in_data[53]`` into
       ``u_distributor/pair_count_q[22]``, a scan path)
   * - output hold, FF
     - +24.2 ps (``scan_out[33]``)
     - +51.0 ps (``axi_rready``)
   * - port skew SS / TT / FF
     - 42.4 / 43.0 / 43.5 ps
     - 42.4 / 43.0 / 43.5 ps (769 port registers)
   * - clock slew, TT; slew, SS
     - 55.3 ps; 0.3196 ns
     - 55.3 ps; 0.3196 ns (``u_distributor/_2781_``)
   * - IR drop VDD / VSS (estimates)
     - 1.64% / 1.77%
     - 1.64% / 1.77%
   * - routing, DRC, LVS
     - clean
     - clean
   * - cell area; power (sign-off's figure)
     - 5,443.6 um2; 211.2 mW
     - 5,443.6 um2; 211.2 mW

Flat timing on the two sign-off folders (``make flat-timing``; r27's on
its sign-off folder gave the same figures as on its views above):

::

    flat_timing: mode func corner slow setup_wns 5.9 setup_tns 0.0 hold_wns 22.5 hold_tns 0.0
    flat_timing: mode func corner fast setup_wns 176.7 setup_tns 0.0 hold_wns 6.0 hold_tns 0.0
    flat_timing: mode shift corner slow setup_wns 5447.0 setup_tns 0.0 hold_wns 28.2 hold_tns 0.0
    flat_timing: mode shift corner fast setup_wns 5646.1 setup_tns 0.0 hold_wns 6.0 hold_tns 0.0
    flat_timing: PASS

The worst flat hold is now inside ``u_slice3`` (``resp_valid_q``,
+6.0 ps at FF), within the 4 to 6 ps by which hold inside a block reads
worse flat than alone (the slice keeps +10.1 ps on its own).

Own checks on r28's final databases: flat timing pass (above), the
scan_in proof pass (``make scan-in-proof``), the floorplan check pass
(top 63.5%, slice 58.9% at the final stage, reported only), SLVT 4.0%
(top) and 4.9% (slice), ``make netsim`` pass (scan shift through the 8
top and 32 slice chains, the four-state reset run, BIST 29 of 29
sessions), and ``make ir-report`` pass (sums at the slices VDD 2.11% to
2.39%, VSS 2.07% to 2.37% at 1.25 times peak, estimates; the same as
r24's).

What was not done: r28's flat shift is a pair of numbers measured on
r27; a later top would measure them again. The eco stage's own view
still reads ``scan_in[2]``'s setup path, which is false in func mode and
met in shift mode, as failing, and its repairs spend nothing on it.

Clean rebuild in a second clone
===============================

A ``make signoff`` from a clean clone in another folder, with its own
empty ``build/`` (started on commit ``faf9d27``; the clone was pulled to
``093e5a7`` before its slice reached the eco stage, so that its eco stage
read the committed ``eco.tcl``), at the pinned thread counts. The
synthesized netlists carry the clone's absolute path in their source
attributes, so its stage keys differ from this build's from the
floorplan on; with the path replaced the netlist is the same. Its slice
then gave the same figures at every stage (legalized HPWL 208,613.3 um,
global-route wire length 382,445 um, detailed route 307,742 um and
478,170 vias, eco passes +35.6 and +45.2 ps of setup and +10.1 ps of
hold on the stage's extraction), and its final netlist and its four view
files (LEF, Liberty at three corners) are byte for byte those of this
build; its GDS and SPEF differ in their date stamps.

Its top did not stay equal. Synthesis through the placement repair gave
the same database (the flow's own hash of ``3_4_place_resized.odb``,
``38131419c9b4022d85b7``, in both), but the detailed placement stage's
mirroring step flipped 4,923 instances where this build's flipped 4,924
(HPWL after it 370,798.4 against 370,798.5 um), and from there the
figures part by small amounts (legalized HPWL after the tree 385,922.6
against 385,923.5 um, global-route wire length 524,950 against
525,194 um). The same stage run twice more from this build's
``3_4_place_resized.odb`` in fresh work folders, with this checkout's
scripts, flipped 4,924 both times, so the step repeats within a checkout
and the difference follows the checkout's path; through what it does
was not found. The clean run's top had reached its detailed route when
this record was written, and its sign-off runs are not compared here.
