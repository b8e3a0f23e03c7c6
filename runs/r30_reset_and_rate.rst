.. ---------------------------------------------------------------------
.. r30_reset_and_rate.rst  Run r30: reset at the ports and the rate
.. ---------------------------------------------------------------------

=====================================================================
Run r30: reset at the ports, the sustained rate, and a new layout
=====================================================================

Aim: mend two faults seen at the top's ports, show each with a bench run
that fails before the mend and passes after it, and take both levels
through a new layout. The machine had been replaced, so the run started
from an empty ``build/``.

The faults
==========

Reset. With traffic running and ``rst_n`` falling between two rising
edges, the bench (``+test=reset +seed=9``, run on the RTL before the mend
with the new checks) counted 72 errors: 38 handshake outputs high at the
first two edges in reset (``axi_arvalid`` in each of the four busy-port
resets), 28 beats and 6 payload words taken there. The four outputs were
registers cleared through the distribution register, which takes the
synchronizer's output at the first edge, so they cleared at the second.

Rate. The sustained run now measures eight streams of 24 windows (round
trips of 96 and 99 cycles, lines of four pairs and of k and 8 - k pairs)
and fails below 1.96. Before the mend its worst stream gave 1.9461, and
the uneven split's worst of four 1.7765 (the single stream of the earlier
bench read 1.9684 and 1.8356). The engine kept 80 to 104 bursts in
flight, a burst's last beat came about 160 cycles after its handshake,
and the R channel was shared equally, so the heaviest slice of a window
stalled on its full waiting-pair queue and held ``pair_ready`` at window
ends.

The mends
=========

* ``f6eec19``: the synchronizer's output (``port_enable``) gates
  ``pair_ready``, ``axi_arvalid``, ``axi_rready`` and ``payload_valid``
  and the inputs that pair with them. No flop is added, and the release
  edges are unchanged.
* ``d5aa7be``: the distributor counts each slice's pairs of closed
  windows not yet extracted and registers the slice with the most; the
  read merge grants it first, the others by round robin, and keeps at
  most 56 bursts in flight from the grant to the last beat.

Scratch runs of the sustained streams on seeds 1 to 8 (worst / mean)
before and after:

==============================  =================  =================
streams                         before             after
==============================  =================  =================
lines of 4, 96 cycles           1.9419 / 1.9687    1.9894 / 1.9943
lines of 4, 99 cycles           1.9367 / 1.9662    1.9887 / 1.9932
k and 8 - k, 96 cycles          1.9140 / 1.9557    1.9833 / 1.9915
k and 8 - k, 99 cycles          1.9074 / 1.9518    1.9850 / 1.9892
uneven split, 96 cycles         1.8249 / 1.8432    1.9800 / 1.9851
uneven split, 99 cycles         1.8215 / 1.8381    1.9760 / 1.9855
==============================  =================  =================

Either part alone left the worst near the old figure: the priority
without a cap 1.9098 (uneven 1.8240), the cap with round robin 1.9266
(1.8140). Ordering all four slices by work left starved the last two
(1.9432). Caps of 52 to 64 all passed, 48 left the R channel idle
(1.849) and 72 failed the uneven split (1.9376). Every stream holds 1.96
up to a 108-cycle round trip. At depths of 64 and 80 (scratch runs) the
streams gave about 1.87 and, at 80, 1.9496 on the uneven split.

The committed bench on ``e4fac8c``: workload worst 1.9875 (streams
1.9875 to 1.9952), uneven worst 1.9848; 12 of 12 runs at both levels.
Coverage 99.8% / 99.8% at the top and 99.6% / 99.6% at the slice;
mutants 29 of 30 and 19 of 20 at the top, 29 of 30 and 17 of 20 at the
slice (28 and 17 by the top-level bench alone). The synchronizer's first
stage held at 1, a survivor before, now fails every run at the fourth
edge after the release, where the bench checks ``pair_ready`` and
``axi_rready`` low and then high at the fifth.

The message model (``make model``) grants a heaviest slice chosen freely
in each cycle and holds a cap of 3 bursts: 2,135,638 states in about
100 s, no error, the cap reached in 57,344 states.

A review of the two changes worked cases through them. It found that the
gated outputs fall at any point of a cycle, which a neighbour that is not
reset with ``rst_n`` may sample in its capture window (design review
R25: no fix in the block, the Integration Notes ask for ``rst_n`` from a
register on ``clk``), that the second-heaviest slice's share needs the
moving priority (R26, held by the measured rate), and that the top's
flops come to about 6,395 of the 6,400 that its chains hold (R27).

The layout
==========

The slice
---------

The slice's RTL is unchanged, and every stage from synthesis gave r19b's
figures again: legalized HPWL 208,613.3 um, detailed route 307,742 um
and 478,170 vias, eco passes +35.6 and +45.2 ps of setup and +10.1 ps of
hold on the stage's extraction. Its views were written at 10:17 of the
run's day, 2 hours 31 minutes after synthesis started. Its sign-off run
was not made in this run.

The top
-------

The top was synthesized from ``d5aa7be``: 6,395 scan flops and the 2
synchronizer flops, stitched into chains of 799 and 800. Its first
floorplan repair read -2,993.6 ps at the synchronizer's clear. The flow's
constraints had kept the 1,000 ps maximum delay of func mode from
``rst_n`` to the clears, and with ``rst_n``'s input delay now on
scan_clk (4 ns, so that the test bypass into the port gates is timed as
in shift mode) that delay counted the input delay. The tree stage's
repair was stopped at -3,513.6 ps, the maximum delay taken out
(``6be9b78``), and the top started again from its floorplan:

============================  ==========================================
stage                         figures (flow's constraints, SS)
============================  ==========================================
floorplan repair              +99.6 ps against its 90 ps margin
placement                     WNS -11.5 ps, TNS -28.7 ps; legalized HPWL
                              380,472.5 um; 4,950 instances mirrored
floorplan check, placed       utilization 56.4% (56.2% at global
                              placement) against 52% within 3 points;
                              pins, macros, keep-out, layers and chains
                              pass
clock tree                    slices 18.0 ps early (SS), 36.0 ps (FF);
                              repair ended at -58.3 ps against its 90 ps
                              margin; 1,666 hold buffers
global route                  overflow 3 (1 H, 2 V), 523,576 um; after
                              repair WNS -81.0 ps (``scan_in[26]`` into
                              ``u_slice3``, false in func), -37.4 ps
                              reg to reg, hold -50.9 ps, 31 hold misses
============================  ==========================================

The new logic shows at the global route. ``u_slice3/pay_valid[1]``
reaches the distributor's work count ``held_pairs_q`` through two
HB4xp67 delay cells (146 and 208 ps at SS) that the hold repair put on
the slice's output. That output also feeds the crossbar, whose inputs
need the delay at FF, where the slices come 36 ps early. The count's
11-bit sum then leaves -37.4 ps. The worst hold, -50.9 ps, lies inside
``u_slot_valid`` (a valid bit into ``quarter_valid_q``).

The placed utilization had not been read at the top before. CI holds the
slice alone, and r07 sized the outline for 4,424.5 um2 of top cells.
``make signoff`` now checks the top's placement (``own-floorplan-placed``)
against a pending row with this figure.

The detailed route (14 threads, 41 minutes, 20.7 GB) went 24,859, 7,086,
5,884, 1,001, 449, 276, 221, 132, 98, 35, 9 and then down to 3, where it
stayed from its nineteenth iteration to its last: 448,756 um of wire and
470,618 vias (r29's route stage: 448,531 um, 466,053 vias). The three
are M4 metal spacing markers at x 196.067 to 196.128 um, wire ends
0.061 um from the west edges of ``u_slice2`` (y 21.07 and 73.49 um, nets
``slice_pay_slot[47]`` and ``u_response_fanout/net11458``) and
``u_slice3`` (y 152.88 um). That is the case that the fourth and fifth eco
passes' guard boxes were written for in r27.

A trial of the eco stage's first pass ran on a copy of the top's work
folder, with ``PGE_ECO_PASSES=1`` and without the two named settings
(``PGE_ECO_SPLITS``, ``PGE_ECO_CLOCK_MOVES``), at fourteen threads. On
the route's extracted wires it read setup -64.0 ps (TNS -3,262.2 ps) and
hold -48.0 ps (TNS -1,015.9 ps) on the flow's constraints. It sized one
clock driver, put 3 repeaters on ``clknet_2_2_0_clk_regs`` (268 port
registers over 40 ps after the mean) and spread the ``scan_in[26]`` and
``scan_in[24]`` chains: 13 cells changed and 19 nets to route. Its route
of the whole block went 503, 165, 121, 20, 12, 11, 11 and then 3, the
three of the route stage, with no DRT-1231. This is unlike r29's first
pass, which stayed at 164. After it the stage read setup -67.7 ps
(TNS -2,841.3 ps) and hold -31.1 ps (TNS -641.3 ps). The pass took
about 30 minutes.

Not done
========

The eco stage itself did not run. Its five passes are r28's, and their settings
name ``u_output_stage/net10537``, ``wire12195`` and ``wire12194``, none
of which is in this route's netlist (read on ``5_3_fillcell.odb``), and a
flat-timing shift measured on r27. Neither level had a sign-off run, and
no own check ran on a final database. The figures above are the flow's,
on its own constraints, and rest on the SRAMs' typical-only views.
