.. ---------------------------------------------------------------------
.. r19_eco_passes_edge_guards.rst  Eco passes, edge guards, port buffer
.. ---------------------------------------------------------------------

=============================================================
r19 Eco Passes, Macro Edge Guards and the Clock Port Buffer
=============================================================

Changes
=======

Run r19 repeated the slice's eco stage on r18's routed slice and rebuilt
the top from its floorplan on the new slice's views. The eco changes were
tried first on copies of r18c's slice and r18's top (trials below).

=========================  ==================================================
change                     cause in runs r18 and r18c
=========================  ==================================================
constraints read on the    the eco stage read 5_route.sdc, whose reference
extracted wires            pins the tree stage chose on its wire estimate;
(``eco.tcl``)              on r18's top it read hold +2.5 ps where sign-off
                           read -7.5 ps (36 ``payload_ready`` paths) and
                           missed ``scan_out[29]`` at -13.7 ps
two passes                 2 slew misses on wires that the repair had
(``PGE_ECO_PASSES=2``)     estimated from placement (slice r18c); setup
                           -6.6 ps left at the top
port registers through     22 of the top's port registers over 50 ps from
any logic, measured as     the mean at SS (sign-off); the stage followed
the budgets count          buffers and inverters alone and measured late
                           arrivals, and moved 2
buffers sized for slew on  ``u_writer/wire8390/A`` 0.378 ns at SS: two
the extracted wires        passes of the repair, which estimates the nets
                           it checks from placement, left it
tracks beside macro edges  slice: ``bucket_rdata[226]`` and ``[227]`` came
guarded in the eco route   up to M5 on the two tracks beside bucket SRAM
(slice M5, top M3 M5 M7)   3's east edge, their V45 vias' M4 ends in or
                           0.038 um from the macro's M4 obstruction; top:
                           a V56 via 0.084 um from ``u_slice3``'s west
                           edge left its M6 end 0.068 um from the slice's
                           M6 obstruction. A wide shape needs 0.072 um on
                           M4 and M6 (spacing table)
clock port buffer          ``slice_clock_root/A`` 357 ps of slew at SS: with
(``post_cts_top.tcl``)     no delay stage on the slice side the root sat on
                           the port net, driven by the port's BUFx2
slew limit on the slice    flat timing -77.4 ps in mode func: the view's
view's ``scan_in`` pins    scalar constraints rest on a sharp edge, and the
(``write_views.tcl``)      top's wire slowed the delay cell behind the pin
                           from 107 to 287 ps at SS
top eco: leftover nets     the route stage's M6 marker at ``u_slice3``'s
routed again               edge stayed through the eco stage
=========================  ==================================================

Trials
======

Slice trial (commit of the first eco change set, six threads, two
passes, edge guards as 0.08 um strips) on a copy of r18c's build: setup
-1.7 ps, hold +6.0 ps, 59 slew misses before; after pass 1 +31.7 ps,
+10.0 ps, 2 slew misses, 2 route violations; after pass 2 +45.3 ps,
+10.0 ps, 1 slew miss (``u_writer/wire8390/A``, 365 ps, driven by a BUFx2
over 40 um), 3 route violations. A strip 0.08 um wide is a wide shape
itself, and the router marked a wire 0.030 um from a strip's corner
(``u_drainer/net5734``), a marker that only the guard made. The guards
became wires of the track's own width on the tracks themselves, and the
stage sizes buffers that drive a slew miss.

Top trial (same change set, eight threads, leftover nets routed) on a
copy of r18's top: before, on the constraints read on the extracted
wires, setup -43.8 ps (TNS -175.0 ps), hold -37.9 ps (TNS -1,031 ps;
the stage's old reading was -27.8 ps), 3 slew misses. After pass 1: setup
-6.0 ps, hold 0.0 ps, 1 slew miss, 3 route violations (461 cells changed,
925 nets routed). After pass 2: setup +1.7 ps, hold +9.5 ps, 1 slew miss
(``slice_clock_root/A``, on the port net), 6 route violations, all M4 and
M6 spacing at the west edges of ``u_slice2`` and ``u_slice3``, where no
guard was set in this trial. A measurement of the port registers on
r18's top with the sign-off run's SPEF (this stage's new helper) found
the mean at 584.4 ps at SS, as sign-off did, and the same 22 registers
over 50 ps (``u_output_stage``'s ``queue_data_q``, ``queue_keep_q`` and
``queue_valid_q`` on leaves 84 and 88).

A tree-stage trial of the port buffer on r18's placement (three threads,
stopped after the balance) showed that the balancing loop counted the
buffer's own output as a top load; with outputs left out the slices came
17.7 ps early at SS and 35.8 ps late at FF with four top stages (r18 22.8
and 34.4).

Slice r19a
==========

``eco.tcl`` of commit ``70ce015`` on r18's route, twelve threads, run on
a copy of the build and taken into the main build with its key (the
scripts and settings were those of the commit, checked by hash).

* Pass 1: 2 clock drivers sized, 2 buffers sized for slew
  (``u_writer/place6055`` and ``place6088``), 2 port registers moved
  (``u_bist/done`` and ``fail``, 68.6 ps from the mean), 114 cells
  changed, 305 nets routed again (4,311, 463, 288, 31, 14, 14, 1, ...
  violations); 21 M5 tracks guarded. After: setup +42.0 ps, hold
  +10.0 ps, 1 slew miss, 1 route violation.
* Pass 2: 16 cells changed, 55 nets routed (1,182, 116, 69, 31, 31, 1,
  ...). After: setup +45.9 ps, hold +10.0 ps, 1 slew miss
  (``u_writer/place6111/A``, driven by the first pass's own repeater
  ``u_writer/wire8393``, a BUFx6f, which the stage did not size), 1
  route violation: a short that the router reports between the keep-out's
  obstructions and ``u_extractor/net6161`` at (125.74 to 125.89, 80.69)
  um, where that net has neither wire nor guide (its guides lie at y 53
  to 59 um). Sign-off's routing check finds no marker there.
* 33 minutes.

Sign-off run of r19a (``signoff run signoff/pge_slice.toml -j 6``),
verdict FAIL with 27 checks passed:

=============  ==========================================================
check          result
=============  ==========================================================
routing        failed only on its pending row, with no marker under it
electrical     1 slew miss, ``u_writer/place6111/A`` 0.365 ns at SS,
               0.353 at TT, 0.348 at FF
slack          setup +36.4 ps (SS), hold +10.0 ps (FF), both modes
clocks         pass (clock slew 54.7 ps at TT, port skew 38.1 ps)
ir, drc, lvs   pass (IR 0.333%)
record         passes against r18c's figures
=============  ==========================================================

Slice r19b
==========

``eco.tcl`` of commit ``f19f15a`` (BUFx6f drivers of a slew miss sized to
BUFx12f), eight threads, on r18's route, on a copy of the build and taken
into the main build with its key (script and settings checked by hash);
17:35 to 18:15.

* Pass 1: 2 clock drivers sized, 3 buffers sized for slew
  (``u_staging/place5402`` to BUFx12f), 2 port registers moved, 115
  cells changed, 306 nets routed again (4,416, 493, 294, 67, 32, 24, 24,
  1, ... violations). After: setup +35.6 ps, hold +10.1 ps, 1 slew miss,
  1 route violation.
* Pass 2: ``u_writer/wire8393`` sized to BUFx12f, 20 cells changed, 70
  nets routed (1,643, 190, 87, 22, 12, 12, 1, ...). After: setup
  +45.2 ps, hold +10.1 ps, no slew or capacitance miss, and the same
  router-only short at the keep-out's edge as in r19a.

Sign-off runs of r19b (``signoff run signoff/pge_slice.toml -j 3``). The
first, with ``--record``, wrote the figures to runs/signoff.csv and
failed routing and electrical only on their pending rows, which had no
miss left under them; they were removed while it ran, but the run had
read the list at its start. Every other check passed.

The second run, with the two rows removed, gave **SIGNOFF PASS pge_slice:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**
(build/signoff-full/pge_slice, 18:44 to 19:03):

=============  ==========================================================
figure         r19b (r18c)
=============  ==========================================================
setup slack    +39.2 ps at SS (+36.9)
hold slack     +10.1 ps at FF (+9.6)
slew           no pin over 0.32 ns (2)
routing        no marker (2 at bucket SRAM 3's corner)
cell area      5,022.2 um2 (5,020.6)
wire           306,720 um (307,041)
power          34.76 mW (34.76), an estimate on the SRAMs' typical views
IR drop        VDD 0.28%, VSS 0.32% (0.28%, 0.33%), estimates
clocks         clock slew 54.8 ps at TT, port skew 39.7 ps at SS
=============  ==========================================================

A later change to ``eco.tcl`` (the top's late-leaf trial, below) changed
the slice's eco key, and a ``make`` of the top started the slice's eco
stage again; it was stopped in its first pass, before it wrote a
database, but the eco stage had removed the slice's ``6_*`` files. The
slice's key was set to the committed script, whose path for the slice is
that of r19b (the late-leaf move was then made a top setting and later
dropped; the retry of the setup repair runs only after an error, which
the slice's run did not have), and the final stage and views were made
again from r19b's ``5_route.odb``. The new GDS differs from the first in
its timestamps only (1,512 bytes, all in date fields). A third sign-off
run on it (``-j 2``, 19:30 to 20:09) gave SIGNOFF PASS again with the same
figures.

Floorplan check on r19a's and on r19b's ``6_final.odb``: passes,
utilization 58.9% (reported only), no cell, wire or gap in the keep-out.
SLVT 4.9% (``scripts/slvt_share``, r19b: 1,756 of 35,848 cells). The routed picture, cells coloured by unit, is
``doc/images/pge_slice_r19b_routed.png``.

Top r19
=======

``make flow-top-final`` from the floorplan, eight threads, the detailed
route at fourteen, on the slice views of r19a (floorplan to route; the
r19b slice, whose views were written while the top's route ran, differs
from r19a by its eco stage). The top's later stages were called as
``flow.mk`` calls them but by hand, because a ``make`` would now rebuild
the top from its floorplan on r19b's views.

* Tree: the clock port buffer (BUFx24) ahead of both sides; slices
  15.1 ps early at SS and 37.5 ps late at FF with four top stages; 95
  gate delay stages (worst gate gap 48.2 ps before, 21.1 ps after);
  after the repair setup -52.0 ps, hold -16.3 ps, 45 hold buffers (r18:
  -76.1, -25.4, 47).
* Global route: 100 overflow (M4 42, M2 22, M5 13, M6 13, M3 10; as r18);
  end of stage setup +10.5 ps (TNS 0), hold -14.9 ps.
* Detailed route to iteration 30: 26,679, 7,459, 6,050, 1,132, 789, ...,
  11, 2 violations, 45.3 minutes at 14 threads, 20.3 GB peak. The 2 left
  are M4 spacing markers at the west edges of ``u_slice2`` and
  ``u_slice3`` (x 196.07 to 196.13 um), of the kind the eco stage's
  guards address.

Eco stage, four attempts (the first three stopped):

1. ``eco.tcl`` of ``f19f15a`` (the make run): before, on the constraints
   read on the extracted wires, setup -33.9 ps (TNS -275.0), hold -25.8
   ps (TNS -465.3), 1 slew miss. 200 port registers were moved, 197 of
   them to one leaf (``clknet_leaf_87_clk_regs``), and the setup repair
   stopped on RSZ-0074 (``u_slot_valid/_02202_``, whose global route
   reached 1 of its 7 pins). Stopped in its first route. A leaf now takes
   at most three moved registers.
2. With a late-leaf move (a late leaf's buffer takes its parent's input
   net): 15 leaf buffers moved up, 13 of them onto
   ``clknet_2_2_0_clk_regs``; the output stage then came early enough
   that setup fell to -59.8 ps on 112 endpoints, and the setup repair
   stopped on GRT-0703 after RSZ-0075. Stopped; the move was dropped.
3. Two passes, the setup repair retried without buffering after an error
   (commit ``4f7fb3a``): 54 port registers moved; both setup repairs
   stopped on RSZ-0074 (the same net), the hold repair inserted 2
   buffers. The route of 665 nets under the edge guards (124 tracks of
   M3, M5 and M7) ended with 229 violations after 8 iterations (2,085,
   768, 730, 345, 287, 255, 245, 234, 229), 114 M3, 88 M5 and 13 M7
   shorts among them, most at the spine's register-file macros: wires of
   nets that were not routed again, on guarded tracks. After: setup
   -9.8 ps (TNS -80.9), hold +2.2 ps, 1 slew miss. The second pass's
   setup repair stopped on RSZ-0074 again (``u_output_stage/net9235``,
   50 of 51 pins), and its hold repair ended in a segmentation fault; no
   database was written.
4. One pass (commit ``12a18f7``), the third attempt's first pass again.
   It reproduced the third attempt's first pass: setup -9.8 ps, hold
   +2.2 ps, 1 slew miss, 229 route violations; final stage 20:33 to
   20:38.

Top sign-off run (``signoff run signoff/pge_top.toml -j 11``, 20:42 to
20:58), verdict **SIGNOFF FAIL pge_top: 23 passed; failed: lvs, levels;
open: routing, slack, clocks, electrical, record**:

=============  ==========================================================
check          result
=============  ==========================================================
slack          setup -92.9 ps at SS on 25 endpoints: 3 ``scan_in`` ports
               into ``u_slice3``'s ``scan_in`` pins, 19 from
               ``payload_ready`` into the output stage and 3 in
               ``u_slot_valid`` of a few ps; hold +2.2 ps at FF (r18
               -7.5 ps)
clocks         port skew 58.3 ps (SS), 60.4 (TT), 60.3 (FF) against 50
               (r18 51.4 at SS); clock slew 53.0 ps
electrical     1 pin, ``place10261/Y`` 0.336 ns; ``slice_clock_root/A``
               now passes behind the port buffer
routing        16 markers in the spine (M2 shorts and end-of-line, V2,
               M3, M4, M6 shorts, V5 cut spacing); r18 1
lvs            8 shorts, those of the routing check (r18 clean)
levels         passes but for its stale pending row: the slice's merged
               GDS is the one its own run signed off
drc, ir        pass; IR 1.64% / 1.61%
record         runs/signoff.csv still holds r12's top figures
=============  ==========================================================

Floorplan check on the top's ``6_final.odb``: passes, utilization 63.6%
(reported only). SLVT 3.6%. ``make netsim`` on the r19b slice's and r19
top's final netlists: every chain shifts, the four-state reset passes,
BIST 29 of 29 sessions. Flat timing was not run on r19. Picture:
``doc/images/pge_top_r19_routed.png``.

Next
====

* Top eco: drop the edge guards at the top (or keep them at the slices'
  west edges only); find why the incremental global route leaves nets
  that reach only some of their pins (RSZ-0074) before the repair.
* Top port skew: balance the output stage's branch in the tree stage.
* Top ``scan_in`` budget with the view's slew limit, then flat timing.
* Rebuild the top from its floorplan on r19b's views.
