.. ---------------------------------------------------------------------
.. specification.rst  Design, floorplan and clocking of Matelasse-PGE
.. ---------------------------------------------------------------------

====================================
Matelasse-PGE Design Specification
====================================

1 Design
========

Matelasse-PGE (``pge_top``) is the payload gather engine behind the probe
stage of a columnar hash-join unit. It accepts matched pairs (build row ID,
output position) at two per cycle, reads the 32-bit payload of each pair from
a payload column in memory over one AXI4 read master, and returns the payloads
in probe order at two per cycle. It is built in ASAP7 at 1.0 GHz.

The engine is a top level that holds four copies of one hardened partition,
``pge_slice``, and 28 SRAM macros. A distributor at the top steers each pair
by the radix digit of its build row ID to one slice. The slice appends the
pair to one of sixteen radix buckets, drains the buckets in order once the
pair's window has closed, coalesces the pairs that hit one 64-byte line into a
single read, stages the returned line and extracts the pair's payload. The top
merges the four slices' reads onto the AXI4 master, broadcasts the responses
back to the slices, and scatters the payloads through a crossbar into a
2,048-slot reorder window, which streams out in slot order.

Ports, packets, windows and everything seen at the ports are specified in the
Matelasse-PGE Interface Specification, which this document does not repeat.

The names below are shared by the RTL, the constraints, the flow and the
sign-off configuration.

=============================  ================================================
item                           name
=============================  ================================================
top module and level           ``pge_top``
partition module and level     ``pge_slice``, instances ``u_slice0`` to ``u_slice3``
clock port, both levels        ``clk``
functional clock and mode      ``core_clk``, 1.000 ns, mode ``func``
shift clock and mode           ``scan_clk``, 10.0 ns on the same port, mode ``shift``
reset port                     ``rst_n``, active low
queue sizing parameter         ``WAIT_DEPTH``, waiting-pair queue entries per slice
=============================  ================================================

The main figures are listed below. A figure measured in a run names that
run, and the others are targets or estimates.

=================================  ====================  ==========================
figure                             value                 status
=================================  ====================  ==========================
clock                              1.0 GHz at SS         target
rate, pairs in and payloads out    2 per cycle           target
sustained rate, ``workload`` run   1.9875 per cycle      RTL bench, run r30
cells per slice                    33,143                synthesis, run r07
top cells (own logic)              28,096                synthesis, run r07
top flops                          6,395                 synthesis, run r30
cells in all                       about 160,700         synthesis, run r07
SRAM macros                        28                    fixed
``WAIT_DEPTH``                     96 (legal 32 to 96)   set by rate, run r02
slice outline                      149.472 x 100.440 um  sized in run r07
spine width                        46.656 um             sized in run r07
channel width                      9.720 um              limit 10 um
die                                345.600 x 210.600 um  sized in run r07
peak power                         about 100 mW          estimate, not run
static IR drop at peak             2.4%                  target, not run
=================================  ====================  ==========================

2 Units and Pipelines
=====================

2.1 Top units
-------------

**Input stage.** The input register sits at the west edge and captures every
accepted beat. ``pair_ready`` is a register output, decided one cycle ahead
and gated in reset (section 8). It is high only when the bucket half that the
next pair will be written into is free in every slice. When the beat in
flight, or a full beat at a window limit, can close the open window, the half
of the following window must be free as well (section 4.3).

**Distributor.** It decodes configuration packets, gives each pair its
reorder slot (the acceptance count modulo 2,048), checks the output position,
and takes the radix digit ``row_id[shift+5:shift]``. Bits 5:4 of the digit
select the slice and bits 3:0 the bucket. It counts the open window's pairs in
total and per slice, applies the close rules of the Matelasse-PGE Interface
Specification (section 3.4), numbers windows modulo 16, and latches base and shift per window. The base
reaches the slices with the window's close (``close_base``), so every window
is gathered from the base in force when it opened. The distributor drives each
slice's pair and close ports from a register, tracks which bucket half is
still draining in each slice from ``drain_done``, and passes the last slot of
every closed window to the output stage. For the read merge it counts each
slice's work left, the pairs of closed windows not yet extracted (pairs sent
to the slice, less the payloads on its ``pay_valid`` lanes and the open
window's pairs, 11 bits), and registers the index of the slice with the most
(ties to the lower index).

**Read merge.** Each slice has a four-entry request queue at the top, returned
to the slice as credits (``req_credit``). The arbiter grants the queue of the
slice with the most work left whenever it holds a request, and the others in
round-robin order. It drives the ``axi_ar*`` register at the north edge, which
holds ``axi_arvalid``, address and ID until the handshake. At most 56 bursts
are in flight, counted from the grant to the last beat at the north-edge
response register (section 5.1).

**Response fan-out.** ``axi_r*`` is registered at the north edge. That
register drives the north row of slices directly, because their response pins
lie near the north edge, and one repeater register drives the south row. Each
slice gets its own ``resp_valid``, decoded from ``axi_rid[6:5]``, and shares
the 256-bit data. This bus is the widest net group of the design.

**Scatter crossbar.** It has eight inputs (two payload lanes per slice), each
with a four-entry FIFO returned to the slice as credits (``pay_credit``),
and eight outputs, one per window bank. Each bank takes one write per cycle
with round-robin arbitration, through a bank write register. The FIFOs sit
by their slices' payload pins in the north and south halves of the spine,
so each FIFO keeps its head's valid bit and bank in registers of their own,
and the request crosses the spine to the arbiters without the read pointer's
multiplexer.

**Reorder window and output stage.** The window is eight two-port banks with
a valid bit per slot (section 4). The output stage decides one word read per
cycle in slot order, and the banks are read from registers in the next cycle,
so that the crossbar's write hold depends on registers only. The read word
goes from the bank multiplexer to a four-word queue at the east edge, whose
head drives the payload port, and ``payload_ready`` reaches only that queue
and the count of words in flight (at most four, run r08). The output stage
also counts the windows streamed out (``retired``, modulo 16) for the slices
and the distributor.

**Reset, test and BIST.** These are the reset synchronizer and the reset
distribution register (section 8), the BIST controller of the eight banks,
the BIST start and result aggregation for the slices (section 9), and the
sticky ``status_error``.

2.2 Slice units
---------------

Every slice input is captured in a register at the slice edge and every slice
output is driven from a register.

**Bucket writer.** The writer allocates entries in order within the open
window's half of the bucket store. Entry j goes to SRAM j mod 4 at row
128 x h + j/4, where h is bit 0 of the window number. Two pairs taken in one
cycle therefore always land in different SRAMs, and appends never conflict.
An entry holds the row ID (32 bits), the reorder slot (11 bits) and a link to
the previous entry of its bucket (9 bits and a flag for none). The tail
pointer of each bucket and half is held in flops. Appends have priority over
drain reads.

**Bucket store.** Four ``fakeram_256x64`` macros, rows 0 to 127 for even
windows and 128 to 255 for odd ones, hold 512 entries per half. This is why a
window closes when one slice holds 512 of its pairs.

**Drainer.** When a window closes, the drainer walks its half bucket by
bucket from 0 to 15, each from its tail through the links, at up to one pair
per cycle. Windows drain in closing order. When the last entry has been read,
or the window has no entry in the slice, it pulses ``drain_done`` with
``drain_half``. A two-entry skid buffer sits between the drainer and the
coalescer, so that a stall computed in one cycle never reaches an SRAM pin in
that cycle.

**Coalescer.** The line address, ``(base + 4 x row_id)`` bits 39:6, is
computed one stage ahead. In the next cycle the address is compared with the
tags of the 32 staging slots, and the pair either merges into a matching open
slot or allocates a free slot and queues a request. Tags hold full 34-bit line
addresses, so windows with different bases never merge. A slot is open from
allocation until both beats have arrived and its last waiting pair has been
extracted. The stage stalls when no slot is free or the waiting-pair queue is
full. The compare and decision are one cycle and everything after them is
registered (section 11).

**Request path.** Requests leave on ``req_valid``, ``req_line`` and
``req_slot`` under the four credits of the top's queue.

**Waiting-pair queue.** It has ``WAIT_DEPTH`` entries of staging slot (5
bits), word index (4 bits), reorder slot (11 bits) and window number (4 bits).
A pair whose line has already arrived bypasses the queue and goes straight to
the extractor when it can.

**Staging buffer.** One ``fakeram7_64x256`` macro holds 32 line slots of two
rows. Response beats are written to row 2 x slot + beat, with priority over
extractor reads. A beat with ``resp_error`` is written as zeros.

**Extractor.** It picks a waiting pair whose line is complete and whose
window is eligible (section 4.4), reads the staging row, selects the 32-bit
word with an 8:1 mux on word index bits 2:0 (bit 3 selects the row) and
registers it. It sends two payloads in a cycle when both lie in the row just
read. Payloads leave on ``pay_*`` under the crossbar's four credits per lane.

**Slice BIST.** March C- controllers cover the five macros through the
wrappers' BIST muxes (section 9).

2.3 Append rule
---------------

A pair must be written into its bucket SRAM within six rising edges of its
acceptance, counting the acceptance edge, with no bank conflict. The flush
and the drain are timed by this count, because a closed window's last pair
must be in the bucket store before the drainer starts on it. The edges are
listed below for a pair accepted at rising edge n (``pair_valid`` and
``pair_ready`` high).

======  ==========================================  ============
edge    register that captures the pair             level
======  ==========================================  ============
n       input register                              top
n+1     distributor register                        top
n+2     slice pair port register                    top
n+3     slice input register                        slice
n+4     allocation register (entry, SRAM, row)      slice
n+5     bucket SRAM write                           slice
======  ==========================================  ============

Nothing after the input register stalls, and appends win over drain reads.
The RTL asserts the top's part (pair on the slice port by n+2) and the slice's
part (SRAM write by two edges after the slice input register).

3 Memories
==========

All macros are ASAP7 platform abstracts with a typical-only timing view
(0.70 V, 25 C), derated by 10% at sign-off. Every timing and power figure that
rests on them is therefore an estimate. The project has its own simulation
model of each, with the pins of the LEF, because the platform's models are
missing or have other ports. Each macro sits behind a wrapper that holds its
BIST mux. The macros are listed below.

=================  ==========================  ==============  =============
use                macro                       size (um)       count
=================  ==========================  ==============  =============
bucket store       ``fakeram_256x64``          16.72 x 42.00   4 per slice
staging buffer     ``fakeram7_64x256``         33.25 x 46.80   1 per slice
reorder window     ``fakeregfile_128x64``      8.36 x 33.60    8 at the top
=================  ==========================  ==============  =============

The views give 218 ps clock-to-output and 50 ps setup on every macro. The
register file has separate read and write ports on one clock and a bit write
mask. Its behaviour for a read and a write of one address in the same cycle
is undefined, and the project's model returns X and fails an assertion. For
the IR analysis each 256x64 or 64x256 macro counts 2.0 mW and each 128x64
counts 1.5 mW at one access per cycle.

4 Reorder Window
================

4.1 Banks
---------

The window holds 2,048 slots in eight ``fakeregfile_128x64`` banks of 128
words, two 32-bit slots to a word. Slot s (11 bits) lies at the place given
below.

=========  ===========================
field      value
=========  ===========================
bank       ``s[3:1] ^ s[6:4] ^ s[9:7]``
word       ``s[10:4]`` (s/16)
half       ``s[0]`` (s mod 2)
=========  ===========================

Slots 2k and 2k+1 share a word, so the read port streams one 64-bit word, two
payloads, per cycle in slot order. The eight words of one row lie in eight
different banks, and a bank can be read in up to three cycles in a row only
at a window end split over a row boundary. The XOR spreads regular row IDs over the banks. With a
plain ``s[3:1]``, pairs with row IDs ``16 x (i mod 64)`` and shift 4 would
send all four slices, which drain bucket b at the same time, to one bank, and
the rate would fall to one payload per cycle.

4.2 Valid bits and claiming
---------------------------

A valid bit per slot is held in flops, set when the payload is written and
cleared when it is read out. A read clears only the halves that it sends. A
slot is claimed when its payload is written, not when its pair is accepted,
because a window occupies the ring from its first write until it has streamed
out, well after its pairs arrived. The RTL asserts that a write never hits a
slot whose valid bit is set.

The output stage needs the two bits of the word at its pointer in the cycle
in which it decides to read, and a look-up of 2,048 bits in that cycle did
not fit the period (run r07). The pointer walks one row of eight words, one in
each bank, and spends at least eight cycles in a row. Registers therefore hold
the 16 bits of the pointer's row and of the next row, and the row after them
is fetched from the flops in two registered stages (a 32:1 selection within
each quarter of a bank, then the quarter). Bank writes and output reads reach
the flops through a register, one cycle after the bank access, and every
stage folds in the registered writes that hit its row, so the fetched row is
exact two cycles after the pointer enters a new row. The read decision for a
payload comes at the earliest two cycles after its bank write, and the bank
is read one cycle after the decision (section 2.1). With both changes the
single stream that the sustained run then measured gave 1.9684 payloads per
cycle, against 1.9687 before them (runs r02 and r08).

4.3 Bucket halves
-----------------

Window W is appended to bucket half W mod 2, which window W-2 used before it.
A pair of window W is therefore accepted only when window W-2 has been drained
in every slice. The distributor holds ``pair_ready`` low while that half is
still busy in some slice, and also, when the next beat can close the window,
while the half of window W+1 is busy.

4.4 Retired-window rule
-----------------------

A slice extracts a pair of window W only when every window before W-1 has
streamed out, that is when ``(W - retired) mod 16`` is 0 or 1. The ring holds
two windows of the largest size, so the crossbar never holds a payload whose
slot is still occupied by an older window. Pairs enter each slice's queue in
window order, so the oldest window is always eligible and no wait is circular.

At full rate with the output always ready the rule does not bind. With a
96-cycle round trip, window k (first pair at cycle 0) closes at cycle 512 and
has streamed out at about cycle 1,130. Window k+2, which reuses its slots,
closes at cycle 1,536 and writes its first payload no earlier than about one
round trip and pipeline later, near cycle 1,660. The rule holds extraction
back only while the output is stalled.

4.5 Closed windows
------------------

At most six closed windows may wait to stream out. The distributor holds
``pair_ready`` low at that count, so six closed windows and the open one are
in flight at most. The bound keeps the 4-bit window numbers unambiguous (7 of
16 values in use), both in the ``retired`` count and in the waiting-pair
queue, where every entry carries its window number. It also bounds the queue
of last slots between the distributor and the output stage, which holds
eight entries. The cap binds only while the output is held back or windows
are a few pairs long.

4.6 Window ends and shared words
--------------------------------

The distributor passes each closed window's last slot to the output stage. A
window whose last slot is even (2k) is sent with the word holding it under
``payload_keep`` 2'b01, and the other half of that word follows with the next
window under 2'b10. A window is thus never held back for a payload of the
next one.

Such a word is shared by two windows, so one bank word can be read and written
in one cycle. This happens when the 2'b01 read meets the write of slot 2k+1,
or the 2'b10 read meets the write of slot 2k by a later window. A payload
write to a bank that is read in the same cycle waits one cycle in the bank
write register, which covers the shared word.

5 Rate and Queue Sizing
=======================

5.1 Rate
--------

The sustained rate is two pairs in and two payloads out per cycle whenever
lines average four or more pairs and the memory round trip stays under 100
cycles. The rate holds for random row IDs, each line going to any slice with
equal chance, and a skewed split gives less (section 5.2). A window of 1,024
pairs then takes 512 cycles to accept and, at four pairs per line, reads 256
lines of two beats, so the AXI R channel is busy on every cycle. Requests must
be issued early enough that the R channel never idles across a window change.
About 48 bursts (0.5 lines per cycle over 96 cycles) keep the R channel busy,
and 51 at a 99-cycle round trip counted from the grant to the last beat. The
read merge holds at most 56 in flight. Every burst beyond that would only wait
in the memory's queue, behind the engine's own, and lengthen the residence of
every waiting pair (section 5.2). The 32 staging slots of a slice carry up to
32 / 190 = 0.17 lines per cycle at the measured residence, above the mean
share of 0.125. The drain, coalescer and extractor of a slice each run at up
to one pair per cycle, also twice the mean share, so that an uneven split
across slices does not bind there.

The round trip is counted from the AR handshake to the burst's first beat
with the R channel otherwise idle. The memory sends the two beats of a burst
back to back, bursts in request order, one beat per cycle. This is the memory
of the testbench's sustained run.

5.2 Waiting-pair queue
----------------------

An entry of the waiting-pair queue is held from the coalescer's decision
until its payload is extracted. The first estimate was one round trip plus
about 28 cycles of request and response pipeline, 124 cycles at a 96-cycle
round trip. In the sustained streams of run r30 (24 windows, seeds 1 to 8,
round trips of 96 and 99 cycles) a burst's last beat arrives about 109
cycles after its AR handshake, and an entry is held 135 to 141 cycles on
average in the slice that is granted first and 190 to 192 cycles in the
others, 174 to 177 cycles over all slices and 349 at most.

A slice carries ``WAIT_DEPTH`` divided by the residence in pairs per cycle. At
a depth of 96 the slice granted first carries up to 96 / 138 = 0.70, against
the 0.6 or so that the heaviest slice of a random window needs (up to 300
pairs in 512 cycles). The others carry about 96 / 190 = 0.5, their mean share,
while they wait behind it. The priority moves whenever another slice's work
left leads, so the second-heaviest slice of a window, about 265 pairs on
average, is also served first for part of the window. The tolerated round trip
is set by the burst cap, not by the depth: 56 bursts at two cycles each cover
a round trip of up to about 108 cycles. Every stream holds 1.96 up to 108
cycles, at 109 the uneven split falls below on two of eight seeds, and at 110
every set of streams has seeds below (run r30).

The plan set ``WAIT_DEPTH`` from the first synthesis, within 32 to 96, to
bring the slice nearest its size estimate. No depth does (the flow gives
about 27,000 cells at 32 and 29,861 at 64), so the rate sets it. The worst
streams at three depths, with the priority and the burst cap, are given
below (run r30, scratch runs at 64 and 80).

============  ==========================  ==========================
WAIT_DEPTH    sustained streams, worst    uneven split, worst
============  ==========================  ==========================
64            about 1.87                  1.73
80            1.96 or more at 96 cycles   1.9496
96            1.9875                      1.9848
============  ==========================  ==========================

The depth is therefore 96. The slice then has 33,143 cells (run r07), under
the ceiling of 48,000. With 30% of the pairs in one slice that slice needs
0.6 pairs per cycle, which the slice granted first carries.

6 Floorplan
===========

6.1 Arrangement
---------------

The die is a 2 x 2 array of slices around a vertical spine and a horizontal
channel. The slices are mirrored so that each has its local east and north
edges facing inward. The spine holds the read merge and response fan-out at
its north end, the eight window banks in two columns at mid-die with their
pins facing the crossbar between them, each column split by the channel into
two banks below it and two above (run r10), and the test logic at its south
end. The channel carries the pair input from the west edge to the spine and
the payload output from the spine to the east edge. Slice signals use M1 to M5
and the slice grid M6, so the top crosses a slice only on M7, which is
vertical. The 256-bit response bus runs down the spine on M7, partly over the
slices' inner edges.

In each slice the four bucket macros sit along the local west and south
edges, two on each. They are mirrored (MY) so that their pins, all on the
macro's west edge on M4, face the logic. The staging macro sits on the south
edge near the local east edge, because its data comes from and goes to the
spine. A 14 um strip between it and the core's east edge holds the port
registers and the extractor, and the macro stays clear of the keep-out
corner.

The east bank column stands clear of the keep-out and its halo, and the west
column keeps the same distance (about 3.35 um) from its own spine edge, which
leaves 23.230 um between the columns. The macros are placed as listed below,
with the lower-left corner of each slice macro in the slice frame and the
west edge of each bank column in the die frame.

======================  ======================  ===========  ========================
instance                macro                   orientation  corner (um)
======================  ======================  ===========  ========================
bucket SRAM 0           ``fakeram_256x64``      MY           (1.080, 1.104)
bucket SRAM 1           ``fakeram_256x64``      MY           (1.080, 57.360)
bucket SRAM 2           ``fakeram_256x64``      MY           (34.398, 1.104)
bucket SRAM 3           ``fakeram_256x64``      MY           (67.770, 1.104)
staging SRAM            ``fakeram7_64x256``     MY           (101.142, 1.104)
banks 0 to 3            ``fakeregfile_128x64``  MY           x 152.820 (west column)
banks 4 to 7            ``fakeregfile_128x64``  R0           x 184.410 (east column)
======================  ======================  ===========  ========================

6.2 Sizes
---------

The outlines were first estimated at about 0.11 um2 per instance and then
sized again from the flow's synthesis of the complete RTL (run r07), with
every flop counted at its scan size (0.073 um2 more than the plain flop). The
targets are 54% utilization in the slice and 52% at the top, of the area left
by macros, halos and the keep-out. Slice heights are multiples of 1.080 um
(four rows) and widths multiples of 0.432 um, the common period of the sites
and of the M4 and M5 tracks.

The slice area follows from the terms below.

=================================================  ==============
slice term                                         um2
=================================================  ==============
cells at synthesis (``WAIT_DEPTH`` 96)             4,221.1
scan flops, 5,420 x 0.073                          395.1
free rows needed at 54%, 4,616.2 / 0.54            8,548.6
core, 147.312 x 98.280 (1.080 margin each side)    14,477.8
macros, 4 x 702.2 + 1,556.1                        4,365.1
macro halos inside the core                        923.5
keep-out with its halo                             638.6
free rows left                                     8,550.7 (54.0%)
=================================================  ==============

The slice outline is therefore 149.472 x 100.440 um. The channel is
9.720 um wide, 36 rows, the most within the 10 um limit of a plain channel.

At the top the cells at synthesis come to 3,981.0 um2 besides the eight
register files, of which 6,083 flops, so 4,424.5 um2 with scan and
8,508.6 um2 of free rows at 52%. The spine and channel, less one row at the
north and south die edges, cover 46.656 x 210.060 + 2 x 149.472 x 9.720 =
12,706.3 um2. The register files take 2,247.2 um2, the halos of the slices
and register files 1,845.5 um2 and the keep-out with its halo 32.1 um2, which
leaves 8,581.5 um2 (51.6%) at a spine width of 46.656 um.

The die follows from these figures.

=============  =====================  ===================
dimension      derivation             um
=============  =====================  ===================
slice          above                  149.472 x 100.440
spine width    above                  46.656
channel width  36 rows                9.720
die width      2 x 149.472 + 46.656   345.600
die height     2 x 100.440 + 9.720    210.600
die area                              72,783 um2
=============  =====================  ===================

One parameter file gives both levels' floorplan scripts these dimensions.

6.3 Slice placement
-------------------

The slice copies are placed as follows, with the lower-left corner of each
outline in the die frame (x east, y north, from the die's south-west corner).

============  ==========  ===========  ==================
instance      position    orientation  corner (um)
============  ==========  ===========  ==================
``u_slice0``  SW          R0           (0, 0)
``u_slice1``  NW          MX           (0, 110.160)
``u_slice2``  SE          MY           (196.128, 0)
``u_slice3``  NE          R180         (196.128, 110.160)
============  ==========  ===========  ==================

The mirrored copies are placed on the routing tracks of the die. The die
height is 0.024 um above a multiple of the 0.048 um M4 pitch, so a pin of a
mirrored copy stays on its track.

6.4 Keep-out
------------

The chip's thermal and droop sensor needs a 25 x 25 um keep-out, centred 40%
of the die width in from the east edge and 40% of the die height in from the
north edge. It holds no cells and no M1 to M4 routing. Its centre lies at
(0.6 x 345.600, 0.6 x 210.600) = (207.360, 126.360) um, and it spans x 194.860
to 219.860 and y 113.860 to 138.860. The NE slice starts at x 196.128 and
y 110.160, so the keep-out lies in the inner corner of that slice, 3.700 um
north of the channel and 1.268 um into the spine.

Each level blocks its own part with a placement blockage, an M1 to M4 routing
blockage and a 1 um halo. The parts are listed below.

=============  ==================  ==========================================
level          frame               blocked region (um)
=============  ==================  ==========================================
``pge_top``    die                 x 194.860 to 196.128, y 113.860 to 138.860
``pge_slice``  slice local (R0)    x 125.740 to 149.472, y 71.740 to 96.740
=============  ==================  ==========================================

The slice's part is the NE copy's part mapped through R180 about its origin
(x' = 149.472 - (x - 196.128), y' = 100.440 - (y - 110.160)). It lies at the
local north-east corner, and every copy blocks it at the same place in its
local frame. The other three copies leave that corner empty, which costs
about 3 x 640 um2 of slice area, far less than a spine wide enough to hold the
keep-out. The slice pins on the local east edge stay below the keep-out and
its halo, and the east bank column stays clear of the top's part.

Every resize of either level moves the keep-out relative to the NE slice. The
die outline is therefore fixed before the slice is hardened, and a CI check
holds each level's placed design to the keep-out.

6.5 Pins
--------

The top pins are placed by interface as listed below. Their positions are
given in the Matelasse-PGE Integration Notes, section 2.

======  =====  ===============================================================
side    layer  ports
======  =====  ===============================================================
west    M4     ``pair_*``, at the channel
north   M5     ``axi_*`` and ``clk``, at the spine
east    M4     ``payload_*``, at the channel
south   M5     ``scan_*``, ``test_mode``, ``bist_*``, ``status_error`` and
               ``rst_n``, at the spine
======  =====  ===============================================================

The north and south pins use only the M5 tracks that lie at least 0.1 um
clear of the spine's M5 strap pairs, 809 of them.

The slice has 559 pins, ``clk`` included, all on M4 on its local east edge,
which faces the spine. The edge offers 1,450 M4 tracks (69.6 um) between the
core's lower edge and one track below the keep-out halo. Each pin takes two
tracks, 53.7 um in all, and the remaining tracks are shared out as equal gaps
between the seven groups. The groups run from south to north as listed
below, in the slice frame.

==========================  ==================================================  =====  =================
group                       ports                                               pins   y (um)
==========================  ==================================================  =====  =================
responses                   ``resp_*``                                          264    1.164 to 26.412
payloads                    ``pay_*``                                           90     29.148 to 37.692
requests                    ``req_*``                                           41     40.428 to 44.268
clock, reset, test, BIST    ``clk``, ``rst_n``, ``scan_*``, ``test_mode``,      23     47.004 to 49.116
                            ``bist_*``
drain and retired windows   ``drain_*``, ``retired``                            6      51.852 to 52.332
pairs                       ``pair_*``                                          96     55.068 to 64.188
window close                ``close_*``                                         39     66.924 to 70.572
==========================  ==================================================  =====  =================

In the die frame the pins of the west copies lie at x 149.472 and those of
the east copies at x 196.128. The north copies put a pin at local height y on
die height 210.600 - y, so in the NE copy every pin lies north of the
keep-out.

7 Clocking and Modes
====================

The engine has one clock port, ``clk``. In mode ``func`` it carries
``core_clk`` at 1.000 ns. In mode ``shift`` a tester drives it at 100 MHz as
``scan_clk`` (10.0 ns). The two clocks share the port and the tree, and no
clock multiplexer sits in the tree. The modes differ only by case analysis,
shown below.

=========  ============  ===========  ==========
mode       clock         ``scan_en``  ``test_mode``
=========  ============  ===========  ==========
``func``   ``core_clk``  0            0
``shift``  ``scan_clk``  1            1
=========  ============  ===========  ==========

The top's tree is driven from ``clk`` at the north end of the spine and runs
down the spine to the four slice clock pins, the top's flops and the bank
macros. It is balanced against the slices' insertion delay from their timing
views, so that the registered ports between top and slice see matched clocks.
The slice's tree was first built in run r08, with setup at +0.2 ps and hold
at +9.4 ps at the flow's view after repair. The top's tree has not been run.

Clock gates (``pge_clock_gate`` around the ASAP7 ICG cell) serve the
waiting-pair queue, the tag table, the crossbar FIFOs and bank write
registers, the window valid bits, the request queues, the distributor's lane
registers and the queue of last slots. Their test enable is ``scan_en``.

Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps
uncertainty, hold at the slow and fast corners with 8 ps.

8 Reset
=======

``rst_n`` is asserted asynchronously at the port and released synchronously
inside. The reset synchronizer (``pge_reset_sync``, two stages with
asynchronous clear) feeds a distribution register at the top, which drives
the top's units and the ``rst_n`` pin of each slice. Each slice registers it
once more. Every other flop resets synchronously or not at all, because no
ASAP7 scan flop has an asynchronous reset. The synchronizer is not scanned,
and ``test_mode`` bypasses it.

The distribution register clears the port registers only at the second
rising edge after ``rst_n`` falls. The synchronizer's output therefore also
gates the four handshake outputs (``pair_ready``, ``axi_arvalid``,
``axi_rready``, ``payload_valid``) and the inputs that pair with them
(``pair_valid``, ``axi_arready``, ``axi_rvalid``, ``payload_ready``), so no
transfer completes on any port from the fall of ``rst_n`` to the release.
The gates are combinational, and every flop behind them keeps its
synchronous reset and its place in a scan chain.

The minimum reset length and the state after reset are given in the
Matelasse-PGE Interface Specification, section 7. The length covers the two
synchronizer stages and the two distribution stages and still holds every
register in reset for at least four rising edges. ``rst_n`` is also ARESETn
of the AXI4 master, so the NoC port is reset with the engine and no burst
outlives a reset.

9 Scan and BIST
===============

Scan is full scan with mux-D flops, swapped in after synthesis and stitched
after global placement by the flow, in placement order. Each chain ends on
its flop nearest the chain's ``scan_out`` pin, because that path is timed in
mode ``func`` through both levels. The scan ports are declared in the RTL,
which drives ``scan_out`` low until stitching rewires it. The chains are
listed below.

=============  ========  ========================  ================
level          chains    ports                     flops per chain
=============  ========  ========================  ================
slice s        8         ``scan_in[8s+7:8s]``      800 at most
``pge_top``    8         ``scan_in[39:32]``        800 at most
=============  ========  ========================  ================

The eight chains of a level hold up to 6,400 flops, 40 chains in all. The
slice synthesizes to 5,420 flops, about 680 a chain, and the top to 6,395
in chains of 799 and 800 (run r30), so a further flop at the top must be
paid for with one taken out elsewhere (design review R27). The ASAP7 scan flop
has only an inverted output, so values invert from flop to flop along a
chain. The reset synchronizer is in no chain, and no chain ends on its first
stage. A full load of 800 shifts takes 8 us at 100 MHz.

The memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, down r0) over all 28 macros in parallel, one operation per cycle,
writing all-zero and all-one words. The 10 operations per address take 2,560
cycles on a 256x64 macro, 1,280 on a 128x64 bank and 640 on the 64x256 staging
macro. The two-port banks are written through the write port and read through
the read port. The top controller tests the banks, starts the slices'
controllers and combines their results.

BIST is a test session, not a background task. The conditions under which it
starts, its bound in cycles and what it does to the ports are given in the
Matelasse-PGE Interface Specification, section 8. A reset ends the session,
because the sweep leaves the bucket links and staging contents meaningless.
The BIST and a shift through every chain must be shown working in simulation
on the final netlist. No level has a final netlist yet, so neither has been
run on one.

10 Power Grid and Bumps
=======================

10.1 Grid
---------

Supply enters from bumps on a 50 um pitch, alternating VDD and VSS as a
checkerboard over the whole die. M8 and M9 carry power only, as an
interleaved mesh aligned to the bump rows and columns. Its straps are 1.6 um
wide on a 5 um pitch, a VDD strap on every pitch from the bump origin and a
VSS strap halfway between, so every pad covers straps of its own net. M7
straps connect that mesh to the slices' M6 grid and to the top's own M5 and
M6 straps over the spine and channel. The straps are densest over the
spine's mid-die section, where the crossbar and banks switch most and the
missing bump leaves the least supply.

The slice grid has M1 and M2 followpins, M5 straps, M5 over the macros' M4
supply pins, and M6 straps that are also the slice's supply pins. A row that
ends beside a macro or at the core's east edge more than 1.5 um past the
last regular M5 strap pair gets a pair of its own over its last 0.65 um, so
that no rail is fed from one side only.

10.2 Bump map
-------------

The bump array is anchored on the keep-out centre, so that one site lies
exactly over it, and holds every site whose whole pad lies inside the die.
On the die of 345.600 x 210.600 um this gives 7 columns and 4 rows at
x = 7.360 + 50 i and y = 26.360 + 50 j um (i from 0 to 6, j from 0 to 3).
Site (i, j) carries VDD when i + j is even and VSS otherwise. The site (4, 2)
at (207.360, 126.360) lies over the keep-out and is left out, which leaves
13 VDD and 14 VSS bumps. Each pad is 14 um square, which keeps the west
column inside the die. ``make flow-bumps`` writes the map from the parameter
file.

10.3 IR budget
--------------

The limit is a static drop of 3% per rail at 1.25 times peak power. Static
drop scales with current, so this is 3% / 1.25 = 2.4% at peak power, which is
the sustained-workload run at full rate. The drops of the two levels add. The
split is listed below, in mV at the typical supply of 0.70 V on which the
macro views rest.

==============  ==========  ======
level           at peak     mV
==============  ==========  ======
``pge_top``     2.0%        14.0
``pge_slice``   0.4%        2.8
total           2.4%        16.8
==============  ==========  ======

A block's own grid typically drops about 0.2%, so the slice keeps twice that.
The top's share is the larger one because the checkerboard gives each rail one
bump per 5,000 um2, twice the current per bump of a same-rail array at 50 um,
and one site is missing near the crossbar. A rough peak of 100 mW on 0.073
mm2 is about 1.4 W/mm2, or about 7.7 mW per VDD bump and 7.1 mW per VSS bump.
The macros account for at most 20 x 2.0 + 8 x 1.5 = 52 mW of it. These power
figures are estimates on abstract models.

The IR check is fed at the populated bump sites only, each as points on the
M9 straps under its pad. The top's IR run on the real bump map is made at the
first full pass through the flow. No IR run has been made at either level.

11 Timing Budget
================

The port budgets below are counted from the mean register clock arrival and
apply to inputs and outputs alike. Every pair, payload and AXI port meets its
first register within its own region. Data inputs are captured directly, and
the handshake inputs (``pair_valid``, ``pair_cfg``, ``payload_ready``,
``axi_arready``, ``axi_rvalid``, ``axi_rid``) pass only the few gates of
their registers' enable, decode or count logic.

========================  ======  =======  ======  ======
ports                     side    outside  inside  load
========================  ======  =======  ======  ======
``pair_*``                west    400 ps   600 ps  4 fF
``payload_*``             east    450 ps   550 ps  4 fF
``axi_*``                 north   550 ps   450 ps  8 fF
other ports in ``func``   south   50%      50%     4 fF
every port in ``shift``   all     40%      60%     as above
========================  ======  =======  ======  ======

Every input is driven by a ``BUFx2_ASAP7_75t_R``. In mode ``func``
``rst_n`` has no input delay, because it is asserted asynchronously. The
wire from the pin to the synchronizer's clears is held to 1,000 ps instead,
and removal is not checked.

The critical paths are listed below with their first estimates at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - path
     - estimate
     - measure
   * - coalescer tag compare and merge decision
     - about 670 ps of logic in LVT
     - one cycle, mapped in LVT, result registered, stall kept off the SRAM
       pins by the skid buffer
   * - staging read and 8:1 extract mux
     - 240 ps clock-to-output with the 10% derate
     - only the mux and a register after the macro output
   * - 256-bit response bus down the spine
     - 184 to 209 um from the north edge to the south row's response pins
     - registered at the north edge, which drives the north row, and once
       more for the south row
   * - crossbar arbitration into the banks
     - 8 requests per bank
     - round-robin, head valid and bank of each FIFO from registers of their
       own, registered bank write
   * - read decision at the reorder window
     - 2,048-bit valid look-up in the decision's cycle missed by 328 ps
       when placed (run r07)
     - valid bits of the pointer's row from registers (section 4.2), banks
       read a cycle after the decision, ``payload_ready`` only into the
       east-edge queue

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
30 ps setup uncertainty, must come within 5% of the period before routing
starts. SLVT cells are held to 28% of all cells by mapping with RVT and LVT
first and letting only repair use SLVT. The project's own script counts the
share.

12 Verification
===============

The reference model and the self-checking testbench are written from this
specification and the Matelasse-PGE Interface Specification, independently of
the RTL. Each run is selected with ``+test=NAME``. The runs are listed
below.

================  ==============================================================
run               content
================  ==============================================================
``workload``      eight sustained streams of 24 windows, round trips of 96 and
                  99 cycles, lines of four pairs or of k and 8 - k pairs,
                  random row IDs, output always ready, prints each stream's
                  rate and the worst as ``FIGURE payloads_per_cycle``
``uneven``        four streams as ``workload`` with 30% of the lines on one
                  slice, prints the worst rate
``strided``       row IDs 16 x (i mod 64) at shift 4, prints its rate
``config``        flushes at odd and even counts, a flush followed by idle
                  input, back-to-back flushes, a flush of an empty window, a
                  base change while the previous window drains, bad opcode,
                  bad shift, a position out of sequence
``limits``        closes at 1,024 pairs and at 512 in one slice, a one-pair
                  beat followed by full beats across a close, a beat that
                  would pass a limit
``axi``           error responses, interleaved beats, ``axi_arready`` patterns
``backpressure``  ``payload_ready`` low for 2,000 cycles in mid-stream,
                  one-pair windows with ``payload_ready`` low against the cap
                  of six closed windows, and two full windows held at the
                  port while a third is gathered on the same slots
``even_window``   windows ending on an even slot, each followed at once by the
                  next
``reset``         resets alone in mid-traffic, at the minimum length and at
                  random points, with a beat in the first cycle after each,
                  and resets that fall while a beat is offered, a payload
                  word is taken and a request waits on ``axi_arready``
``bist``          sessions after reset, a stuck bit in each macro kind and
                  in each of the 28 macros alone, a late staging fault,
                  ``bist_start`` during traffic
``random``        all of the above mixed at random
================  ==============================================================

The sustained rate of each stream is measured from the first output of its
second window to the last output of its second-to-last window, and the worst
stream must reach at least 1.96 payloads per cycle, or the run fails. The
workload run also gives the activity for the power and IR analysis. Every
run checks the four handshake outputs in every reset after power-up from
the first rising edge after ``rst_n`` falls, and their first high edge after
each release (Matelasse-PGE
Interface Specification, section 7).

The RTL asserts the append rule at both levels, that a response beat arrives
only for a slot waiting for it, and that a payload write never hits a valid
slot. The bench's AXI slave asserts that every response is for an outstanding
ID and that at most one burst per ID is outstanding.
