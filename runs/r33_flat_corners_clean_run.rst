.. ---------------------------------------------------------------------
.. r33_flat_corners_clean_run.rst  Run r33: flat budgets at each corner
.. ---------------------------------------------------------------------

=====================================================================
Run r33: flat budgets at each corner, and a clean ``make signoff``
=====================================================================

Aim: mend the cause of run r32's flat timing miss (hold -14.8 ps at SS in
func mode, ``scan_in[35]`` into the SI pin of
``u_reorder_window/u_slot_valid/g_bank[1].g_group[7].g_entry[6].bit_q``),
and run ``make signoff`` from a clean checkout that carries the mend.

The cause
=========

The top's eco passes 2 to 5 and its touch-up repair the port paths
against the mean clock arrival that flat timing counts from, which takes
the slices' registers in. ``eco_flat_port_shift`` took one setup figure,
the SS offset (-28.7 ps), and one hold figure, the FF offset (-9.1 ps),
and applied each at every corner with ``-add_delay`` on the flow's own
reference pin. At SS the inputs' minimum delays thus fell by 9.1 ps where
flat timing's reference lies about 25 ps before the top's, and the hold
repair at SS worked against too little. The outputs' minimum and every
maximum delay took one corner's figure at every corner in the same way.

The mend
========

``flow/scripts/eco_flat_shift.tcl`` (commit ``31669b7``; the procedure left
``eco.tcl`` in commit ``828121f``, so that only the top's eco and touch-up
keys hash it). The setting is now the flat mean less the top's at each
corner of the session, ``PGE_ECO_FLAT_SHIFT_P<pass>=slow:-28.7,fast:-9.1``
(passes 2 to 6, the figures measured in run r31).

OpenSTA keeps one reference pin for a port and clock edge, shared by its
minimum and maximum delays: a test on r32's database showed that an
``-add_delay`` with another reference pin moves the port's maximum delay
to that pin as well (``scan_in[35]``'s setup path then counted its 500 ps
budget from the new pin's late arrival, 548.4 ps at SS, instead of the
flow's pin's 583.2 ps). A reference pin's clock arrival, though, is its
own at each corner. So the procedure

* stands for the two means by two register clock pins: the flow's own
  (``at_mean_arrival``) and the one whose mean arrival lies nearest the
  flat mean at every corner, which is how flat timing chooses its own;
* takes at each corner the earlier of the two pins' early arrivals and the
  later of their late arrivals (hold paths launch from a reference pin's
  early arrival and setup paths from its late one);
* counts the inputs from the register whose early arrival lies nearest
  the earlier target at every corner, and the outputs from the one whose
  late arrival lies nearest the later target;
* sets on every port that the flow times on core_clk (``pair_*``,
  ``payload_ready``, ``axi_*``, ``bist_start``, ``scan_in*`` and the
  outputs ``pair_ready``, ``payload_*``, ``axi_*``, ``bist_done``,
  ``bist_fail``, ``status_error``, ``scan_out*``) a minimum delay of the
  smallest offset over the corners and a maximum delay of the budget plus
  the largest; ``scan_in``'s maximum delay, false in func mode, counts
  from the top's own mean.

The minimum delays are then each corner's own. A maximum delay is its
own at the corner of the widest gap between the means (SS here) and
tighter at the others (FF setup, where the flat check reads +203.9 ps).

On r32's database before its touch-up (``5_4_eco_out.odb`` with the fifth
pass's extraction), the procedure picked
``u_reorder_window/u_slot_valid/quarter_valid_q[35]`` for the inputs (mean
arrival 513.0 ps at SS against a flat mean of 514.9 ps; early arrival
477.6 ps at SS and 322.9 ps at FF, against the flow's pin's 502.6 and
332.9 ps) and the flow's own pin for the outputs. Worst slack from or to
sample ports on core_clk before and after (flow's constraints, this
session's parasitics):

==========================  ================  ================  ================  ================
port                        setup SS          setup FF          hold SS           hold FF
==========================  ================  ================  ================  ================
from ``scan_in[35]``        227.2 / 227.2     303.0 / 281.4     9.3 / **-15.7**   28.9 / 18.8
from ``axi_rdata[244]``     6.5 / 6.5         212.1 / 190.5     167.0 / 142.0     68.2 / 58.2
from ``payload_ready``      -18.7 / -18.7     244.1 / 222.5     87.6 / 62.6       19.1 / 9.1
from ``pair_valid``         104.1 / 104.1     271.1 / 249.5     56.4 / 31.4       25.6 / 15.6
to ``scan_out[33]``         358.3 / 333.3     400.4 / 375.4     95.8 / 95.8       54.7 / 54.7
to ``pair_ready``           184.0 / 159.0     319.0 / 294.0     157.6 / 157.6     73.6 / 73.6
==========================  ================  ================  ================  ================

``scan_in[35]``'s hold at SS reads -15.7 ps, where flat timing read
-14.8 ps on the signed-off database (its reference pin's early arrival,
478.5 ps, lies 0.9 ps after this one). The inputs' setup at SS and the
outputs' hold are the flow's own; the inputs' hold falls by 25.0 ps at SS
and 10.0 ps at FF, the outputs' setup by 25.0 ps at both corners, and
the inputs' setup at FF by 21.6 ps. The procedure takes
about 13 s; a setting that names other corners than the session's, or is
not CORNER:PS, stops it.

Trial touch-up
--------------

The touch-up pass (commit ``31669b7``'s settings) ran on a copy of r32's
eco output at five threads. Its delay cells came out as in touch-up
version 5 (``hold15187`` HB4xp67 to HB3xp67, hold 10.9 to 1.8 ps on the
shifted constraints). The hold repair did not mend ``scan_in[35]``'s path
(RSZ-0066) and the stage's own hold step put one BUFx2 ahead of a pin of
it. After the route: setup -68.7 ps (the ``scan_in`` paths, false in
func), hold +1.7 ps, no slew, capacitance or fanout miss. Its route went
165, 60, 65, 39, 38, 38, 4, 3, 3, 1, 1, 1 violations and kept one M4
spacing marker at ``u_slice2``'s west edge (y 99.38 um,
``u_output_stage/net8989``). This trial's thread count is not the
stage's, and its database is not the one that the clean run builds, so
it was neither signed off nor kept.

Eco sessions one at a time
==========================

In run r31 each pass in a session of its own ran inside the session
before it, which waited; a detailed route of the whole top peaks at about
21 GB, and the out-of-memory killer took the first session while the
later ones ran, so make saw the stage fail. Since commit ``00ede12`` a
session writes the next pass, its input database and its route report to
``5_4_eco_next.txt`` and ends, and the stage's recipe starts the next
session; since ``79a889b`` every session of the stage is started that
way, the last one removes the file, and a stage stopped with its key
unchanged goes on from the pass that it was in. Checks:

* the recipe's loop on a stub of the session: a stop in pass 2 went on
  from pass 2, a changed key started again from pass 1, and a session
  that ended without naming the next pass stopped the stage;
* on the trial's copy, a touch-up session as pass 6 of 7 (one route
  iteration): it wrote ``5_4_eco_p7_input.odb`` and the file and ended,
  and the loop started pass 7's session from them (stopped after its
  first report).

The clean run
=============

``make signoff`` at the pinned thread counts in the repository's own
checkout with an empty ``build/`` (a link to a new cache folder), started
on commit ``828121f``. The commits after it (``31669b7`` to the record's)
changed no input of a stage before it ran: the slice's eco key, written
when its stage started, holds the ``eco.tcl`` of commit ``01325dd``,
which no later commit changes, and the top's stages read the files as
committed.

The slice
---------

Every stage gave run r31's figures: detailed route 307,742 um and
478,170 vias; eco passes +35.6 and +45.2 ps of setup and +10.1 ps of hold
on the stage's extraction. Its four view files are byte for byte those of
r31.

The top
-------

Its synthesized netlist and its tree database (``4_cts.odb``) are byte
for byte those of run r30 (legalized HPWL 380,472.5 um, 4,950 instances
mirrored, 1,666 hold buffers after the tree). Its global route log
differs from r30's in the summary line of run time alone, and its
detailed route gave r30's figures: 24,859 violations at the first
iteration down to 3 from the nineteenth, 448,756 um of wire and 470,618
vias.

The eco stage ran each pass in a session of its own, one after another
(flow's constraints with the flat budgets from pass 2; this stage's
extraction, SS and FF):

=====  ===========================  ==========================  =====================  ==============================================
pass   setup WNS / TNS after (ps)   hold WNS / TNS after (ps)   cells changed, nets    route
=====  ===========================  ==========================  =====================  ==============================================
1      -67.7 / -2,841.3             -31.1 / -641.3              13, 19                 503, 165, 121, 20, 12, 11, 11, then 3
2      -67.8 / -6,693.0             -2.4 / -5.8                 363, 733               1,372, 269, 186, 30, 10, 10, then 3
3      -68.6 / -704.4               -2.5 / -2.5                 57, 115                325, 27, 11, then 3
4      -69.4 / -3,280.1             +1.3                        20, 38                 126, 12, 4, then 1
5      -68.6 / -1,494.7             +4.3                        18, 36                 124, 5, then 1
=====  ===========================  ==========================  =====================  ==============================================

Pass 1 is run r31's first pass exactly, so the flat offsets measured on
its database hold here; the flat budgets read the same pins as on r32's
database (inputs from ``quarter_valid_q[35]``, whose mean arrival came
within 0.8 ps of the flat mean at SS, the outputs from the flow's own
pin). The first setup path of the reports after passes 1, 2, 3 and 5 is
``scan_in[26]`` into ``u_slice3`` on core_clk, false in func (pass 4's
report was not read for it). In pass 2 the hold
repair found 414 endpoints and ended at -22.3 ps on the SI pins of
``u_slot_valid``'s scan flops from ``scan_in`` (RSZ-0064), having sized
3 cells and inserted no buffer, where run r31's second pass inserted 163;
the stage's own step then put 33 BUFx2 ahead of single pins. Passes 2 to
4 took 16 of 36, 15 of 20 and 11 of 12 delay cells out or made them
smaller (pass 5: 2 of 3), and their setup repair stopped on RSZ-0074 at
the nets of run r31 (``u_output_stage/_0189_``, ``bank_read_word[3]``,
``u_output_stage/net15186``).

The stage wrote its database 5 hours 35 minutes after the run started.
Its one violation is run r31's: the M2 wire end of ``slice_pay_slot[47]`` 0.013 um from ``u_slice2``'s west edge
(x 196.115 to 196.128 um, y 26.14 um), which the touch-up's M2 strips
are for. The touch-up stage had started when this record was written;
the end of the session stops the run there.

Not done in this run
====================

* The top's touch-up and final stages, both sign-off runs and the
  project's own checks of ``make signoff``, flat timing among them.
* The recorded figures in ``runs/signoff.csv``, the README's table and the
  routed picture are still those of runs r31 and r32.
