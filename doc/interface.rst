.. ---------------------------------------------------------------------
.. interface.rst  Ports, transfers and registers of Matelasse-PGE
.. ---------------------------------------------------------------------

==========================================
Matelasse-PGE Interface Specification
==========================================

1 Overview
==========

Matelasse-PGE (``pge_top``) takes matched pairs from the probe stage of a
hash-join unit, reads one 32-bit payload for each pair from a payload column
in memory over one AXI4 read master, and returns the payloads in the order in
which the pairs were accepted. It has one clock port ``clk`` and one reset
port ``rst_n``. Every port is sampled or driven on the rising edge of ``clk``.

The engine holds four copies of the hardened slice ``pge_slice``. The slice
ports are specified in section 10 because the slice is signed off as a level of
its own.

2 Top-Level Ports
=================

The top-level ports are listed below by interface. Direction is seen from the
engine.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - ``core_clk`` (1.000 ns) in mode ``func``, ``scan_clk`` (10.0 ns) in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released synchronously
       inside; also ARESETn of the AXI read master
   * - ``pair_valid``
     - in
     - 1
     - a beat is offered
   * - ``pair_ready``
     - out
     - 1
     - the engine takes the beat offered in this cycle
   * - ``pair_data``
     - in
     - 128
     - lane 0 in bits 63:0, lane 1 in bits 127:64
   * - ``pair_keep``
     - in
     - 2
     - lane enables of a data beat (bit 0 for lane 0)
   * - ``pair_cfg``
     - in
     - 1
     - the beat is a configuration packet
   * - ``axi_arvalid`` ... ``axi_arburst``
     - out
     - 
     - AXI4 read address channel, ``axi_araddr[39:0]``, ``axi_arid[6:0]``,
       ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``;
       ``axi_arready`` is an input
   * - ``axi_rvalid`` ... ``axi_rlast``
     - in
     - 
     - AXI4 read data channel, ``axi_rdata[255:0]``, ``axi_rid[6:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``; ``axi_rready`` is an output
   * - ``payload_valid``
     - out
     - 1
     - a payload word is offered
   * - ``payload_ready``
     - in
     - 1
     - the consumer takes the word offered in this cycle
   * - ``payload_data``
     - out
     - 64
     - payload of the even slot in bits 31:0, of the odd slot in bits 63:32
   * - ``payload_keep``
     - out
     - 2
     - halves of ``payload_data`` that carry payloads
   * - ``status_error``
     - out
     - 1
     - sticky error flag, cleared only by reset
   * - ``bist_start``
     - in
     - 1
     - requests a memory BIST session
   * - ``bist_done``
     - out
     - 1
     - the BIST session has ended
   * - ``bist_fail``
     - out
     - 1
     - some macro failed the BIST session, valid while ``bist_done`` is high
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use; 1 bypasses the reset synchronizer for test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs, bits 8s+7:8s to slice s, bits 39:32 to the top
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs, same order

3 Pair Stream
=============

3.1 Transfers
-------------

A beat is transferred in each cycle in which ``pair_valid`` and
``pair_ready`` are both high at the rising edge. ``pair_valid`` must not
depend on ``pair_ready``. The engine may lower ``pair_ready`` in any cycle,
and a beat offered while ``pair_ready`` is low is simply not taken. The
source may withdraw or change a beat that has not been taken.
``pair_ready`` is low during reset and for the first cycles after it
(section 7).

A data beat (``pair_cfg`` low) carries up to two pairs. A pair is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits of a lane
     - field
   * - 31:0
     - build row ID
   * - 63:32
     - output position

Lane 0 is the earlier pair. ``pair_keep`` selects the lanes that carry pairs:
2'b11 two pairs, 2'b01 lane 0 only, 2'b10 lane 1 only. A data beat with
``pair_keep`` 2'b00 is accepted and carries nothing.

3.2 Reorder slots and positions
-------------------------------

Each accepted pair receives the next reorder slot, which is the count of pairs
accepted since reset, modulo 2,048. The first pair after reset gets slot 0.
Payloads leave in slot order, so the payload stream returns the pairs in the
order in which they were accepted.

The output position of every pair must equal the count of pairs accepted
before it since reset, modulo 2\ :sup:`32`. Positions therefore continue densely
across windows, flushes and base changes. A pair whose position differs sets
``status_error``. The pair is still gathered under its own slot, so no slot is
left unfilled.

3.3 Configuration packets
-------------------------

A beat with ``pair_cfg`` high is a configuration packet. ``pair_keep`` is
ignored. Its fields are given in the table below.

.. list-table::
   :header-rows: 1

   * - bits of ``pair_data``
     - field
   * - 7:0
     - opcode: 8'h01 flush, 8'h02 set base and shift
   * - 12:8
     - radix shift, 4 to 26 (set base only)
   * - 103:64
     - payload column base address; bits 69:64 (address bits 5:0) are ignored

Every other bit of a packet is ignored, and so are the shift and base fields
of a flush.

A flush closes the open window. A set-base packet closes the open window and
makes the base and shift the ones of the next window. A packet whose opcode is
neither, or a set-base packet whose shift lies outside 4 to 26, sets
``status_error`` and changes nothing else. A packet that closes a window that
holds no pair closes nothing (an empty window is not a window).

After reset the base is 0 and the shift is 4.

3.4 Windows, radix and slices
-----------------------------

Pairs are gathered in windows. A window holds the pairs accepted between two
closes. Its base address and shift are those in force when its first pair is
accepted, and a later set-base packet does not change them, even while the
window is still being gathered.

The radix digit of a pair is ``row_id[shift+5:shift]``. Bits 5:4 of the digit
select the slice and bits 3:0 the bucket. Because the shift is at least 4,
all pairs of one 64-byte line share a digit and so a slice.

A window closes:

* when it reaches 1,024 pairs,
* when one slice holds 512 of its pairs,
* on a flush or set-base packet,
* before a two-pair data beat that would take the window past either limit.
  The whole beat then goes into the next window.

The two pairs of one beat are never in two windows. A window that closes
because of a beat that would pass a limit ends with the beat before it.

Windows are numbered modulo 16 from 0 after reset, in closing order.

3.5 When the stream is held
---------------------------

``pair_ready`` is low in each of these cases, and a beat offered then waits:

* during reset;
* during a BIST session and after it, until the next reset;
* while the bucket half of the open window is still being drained in some
  slice (the half last held the window two before the open one);
* while a beat that may close the open window is in flight, and either the
  other half is still being drained in some slice or four closed windows have
  not yet streamed out. A beat may close the window when it is a
  configuration packet accepted in the last two cycles, or when the open
  window holds 1,019 pairs or more, or 507 or more in one slice;
* for one cycle after a configuration packet is accepted while the open
  window is that near a limit, because the next beat could close a second
  window;
* while six closed windows have not yet streamed out.

A window has streamed out when the output stage has decided to read the word
holding its last slot. The bank read follows in the next cycle. The output
stage holds at most four words between that decision and the payload port, so
at the port at most ten closed windows can wait for ``payload_ready``. While
``payload_ready`` is low the output stage goes on deciding reads until it holds
four words. Outside these cases ``pair_ready`` is high.

The reorder window itself never holds back acceptance.

4 AXI4 Read Master
==================

4.1 Requests
------------

Each line read is one burst of two 32-byte beats.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``axi_araddr``
     - line address, 64-byte aligned (bits 5:0 zero)
   * - ``axi_arlen``
     - 8'd1 (two beats)
   * - ``axi_arsize``
     - 3'd5 (32 bytes)
   * - ``axi_arburst``
     - 2'b01 (INCR)
   * - ``axi_arid``
     - {slice[1:0], staging slot[4:0]}

The engine has no ARLOCK, ARCACHE, ARPROT, ARQOS or ARREGION signal and no
user signals, and the chip sets them at the NoC port.

The line address of a pair is ``(base + 4 x row_id)`` with bits 5:0 cleared,
computed in 40 bits (the sum wraps modulo 2\ :sup:`40`). The payload of the pair
is the 32-bit little-endian word at byte ``(base + 4 x row_id) mod 64`` of that
line, which is word ``row_id[3:0]`` (the first beat holds words 0 to 7).

``axi_arvalid`` is low during reset. Once high it is held, with the address
and ID stable, until ``axi_arready`` is high at a rising edge. At most one
burst per ID is outstanding, and at most 56 bursts are outstanding in all.

4.2 Responses
-------------

``axi_rready`` is low during reset and high in every other cycle. A
staging slot is reserved before its request is issued, so a response beat
never waits. Beats of different IDs may interleave in any order. The two beats
of one ID arrive in order and ``axi_rlast`` marks the second.

A beat whose ``axi_rresp`` is SLVERR or DECERR (bit 1 set) sets
``status_error``, and its eight words are delivered as zero payloads. OKAY
and EXOKAY are treated alike.

A beat with an ID that is not outstanding is a protocol violation by the
slave. The engine's behaviour is then not specified.

``rst_n`` is ARESETn of this interface, so the slave must be reset with the
engine, and no burst issued before a reset is answered after it.

5 Payload Stream
================

A word is transferred in each cycle in which ``payload_valid`` and
``payload_ready`` are both high. ``payload_valid`` is held, with data and
keep stable, until it is taken. ``payload_ready`` may be low for any number of
cycles. No payload is lost or overwritten while it is low.

Word k of the stream holds slots 2k and 2k+1 (modulo 2,048): bits 31:0 hold
slot 2k and bits 63:32 slot 2k+1. Normally ``payload_keep`` is 2'b11.

A window that ends on an even slot (its last slot is 2k) must not wait for
slot 2k+1, which belongs to the next window. The word holding its last slot is
sent with ``payload_keep`` 2'b01. The other half of that word, slot 2k+1, is
sent later in a word of its own with ``payload_keep`` 2'b10, as the first
payload of the next window. A window that ends on an odd slot needs neither.

Every accepted pair produces exactly one payload, in slot order, whatever the
windows, flushes and bases. A window's payloads are all sent once its last
pair's line has been read, without waiting for any later pair.

6 Status
========

``status_error`` is set by any of the following and stays set until reset:

* a pair whose output position is out of sequence (3.2),
* a configuration packet with an unknown opcode or a shift outside 4 to 26,
* an AXI response beat with SLVERR or DECERR.

``status_error`` is high by the third rising edge after the transfer that sets
it.

7 Reset
=======

``rst_n`` low resets the whole engine. It may be asserted at any time,
asynchronously to ``clk``, and must be held low for at least 8 cycles of
``clk`` with ``clk`` running. It is synchronized inside by a two-stage
synchronizer and distributed through two register stages (top, then slice),
so every register is held in reset for at least four rising edges at the
minimum length. In mode ``shift`` and with ``test_mode`` high the
synchronizer is bypassed.

``pair_ready``, ``axi_arvalid``, ``axi_rready`` and ``payload_valid`` are
low at every rising edge from the first one after ``rst_n`` falls until the
release, so no port accepts or offers a transfer. ``bist_start`` is ignored
from the second rising edge after the fall, and ``status_error``,
``bist_done`` and ``bist_fail`` are low from the third.

With ``test_mode`` low, ``bist_start`` is honoured from the fourth rising edge
after ``rst_n`` rises, and ``pair_ready`` and ``axi_rready`` are first high at
the fifth (``pair_ready`` unless a BIST session has started). Each comes one
edge later where the rise of ``rst_n`` meets the setup window of the
synchronizer. The other outputs above stay low until a transfer or a BIST
session raises them.

The half of a ``payload_data`` word that ``payload_keep`` leaves out carries
no payload, and its content is not specified.

Reset clears every window, count, slot, queue and valid bit. The memory
contents are not cleared and are never read before being written. After
reset the engine behaves exactly as after power-up: slot 0, position 0,
window 0, base 0 and shift 4. A beat offered in the first cycle in which
``pair_ready`` is high is accepted as the first pair.

Because ``rst_n`` is also ARESETn, an AXI slave reset together with the
engine drops every outstanding burst. A reset in mid-traffic therefore loses
every pair accepted before it and produces no payload for them.

8 Memory BIST
=============

BIST is a test session, not a background task. ``bist_start`` high in a cycle
starts a session only if no beat has been accepted since reset, including in
that cycle. The session runs March C- over all 28 macros (four 256x64 and one
64x256 in each slice, eight 128x64 at the top). While it runs and after it,
``pair_ready`` and ``axi_arvalid`` stay low. When every macro has been tested
``bist_done`` rises and ``bist_fail`` shows whether any read compared wrong.
Both hold until reset, and a reset is the only way back to functional use,
because the sweep leaves the bucket links and staging contents meaningless.

``bist_start`` at any other time is ignored and traffic continues unaffected.

A session takes at most 3,000 cycles of ``clk``.

9 Order Where Requests Meet
===========================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two pairs of one beat to one bucket
     - both are appended, lane 0 first; entries go to different SRAMs
       (entry j to SRAM j mod 4), so they never conflict
   * - an append and a drain read on one bucket SRAM in a cycle
     - the append wins and the drain read waits a cycle
   * - a pair whose line matches a staging slot being freed in the same cycle
     - the slot is not freed; the pair merges into it and the slot stays open
       until that pair has been extracted
   * - a response beat and an extractor read on the staging SRAM
     - the response write wins and the read waits a cycle
   * - two payloads to one reorder bank in a cycle
     - round-robin arbitration, one write per bank per cycle, order free
   * - a payload write to a reorder bank that is being read in the same cycle
     - the write waits while its bank is read, at most three cycles (this
       covers a write and a read of the same word, whose outcome the
       two-port macro leaves undefined)
   * - a set-base packet while the previous window is still being gathered
     - the previous window keeps its own base and shift
   * - two slices' requests in one cycle
     - order free
   * - interleaved response beats of different IDs
     - each is written to its own slot; order free

10 Slice Ports
==============

The slice ``pge_slice`` is a hardened partition with its own sign-off. Every
slice input is captured in a register at the slice edge and every output is
driven from a register. The top drives the slice pair port from a register
too. Vectors with two lanes hold lane 0 in the low half. The pair, slot,
bucket and close fields are one bus that the top broadcasts to all four
slices, with a ``pair_valid`` and ``close_valid`` of their own for each
slice. A pair keeps the lane on which it was accepted, so a slice may see a
pair on lane 1 alone.

Every slice port is registered on both sides of the hierarchy. In mode
``func`` the top's side of each port path has 600 ps of the period and the
slice's side 400 ps. The ``scan_out`` ports are the exception: the top
carries them to its own ``scan_out`` ports, which keep half the period
outside the die, so the top's side has 700 ps and the slice's side 300 ps.
In mode ``shift`` each side has 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's distribution register
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the slice's eight scan chains
   * - ``pair_valid``
     - in
     - 2
     - a pair on each lane
   * - ``pair_row_id``
     - in
     - 64
     - build row ID of each lane
   * - ``pair_slot``
     - in
     - 22
     - reorder slot of each lane, 11 bits
   * - ``pair_bucket``
     - in
     - 8
     - bucket of each lane, 4 bits
   * - ``close_valid``
     - in
     - 1
     - closes the slice's open window before any pair of the same cycle
   * - ``close_window``
     - in
     - 4
     - number of the window that closes; bit 0 is its bucket half
   * - ``close_base``
     - in
     - 34
     - base address bits 39:6 of the window that closes
   * - ``drain_done``
     - out
     - 1
     - one-cycle pulse when the slice has read every entry of a closed window
       out of the bucket store (also for a window with no entry in the slice)
   * - ``drain_half``
     - out
     - 1
     - bucket half of that window
   * - ``req_valid``
     - out
     - 1
     - a line read request
   * - ``req_line``
     - out
     - 34
     - line address bits 39:6
   * - ``req_slot``
     - out
     - 5
     - staging slot of the request
   * - ``req_credit``
     - in
     - 1
     - the top has taken one request out of its queue for this slice; the
       slice starts with 4 credits and sends a request only while it holds one
   * - ``resp_valid``
     - in
     - 1
     - a response beat for this slice
   * - ``resp_slot``
     - in
     - 5
     - its staging slot (``axi_rid[4:0]``)
   * - ``resp_last``
     - in
     - 1
     - second beat of the burst
   * - ``resp_error``
     - in
     - 1
     - SLVERR or DECERR on this beat
   * - ``resp_data``
     - in
     - 256
     - beat data, shared by all four slices
   * - ``pay_valid``
     - out
     - 2
     - a payload on each lane, and a payload may leave on either lane
   * - ``pay_slot``
     - out
     - 22
     - reorder slot of each lane
   * - ``pay_data``
     - out
     - 64
     - payload of each lane
   * - ``pay_credit``
     - in
     - 2
     - the crossbar has taken one payload from that lane's input queue; each
       lane starts with 4 credits
   * - ``retired``
     - in
     - 4
     - count of windows streamed out since reset, modulo 16
   * - ``bist_start``
     - in
     - 1
     - starts the slice's BIST session (pulse, only when the top allows it)
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - the slice's BIST result, held until reset

A slice extracts a pair of window W only when the windows before W-1 have all
streamed out, that is when ``(W - retired) mod 16`` is 0 or 1.

The slice needs no spacing between its inputs and takes each of them in any
cycle, a pair from the first rising edge after its ``rst_n`` is sampled high.
At every rising edge from the third after its ``rst_n`` falls until an input
causes them, ``req_valid``, ``pay_valid``, ``drain_done`` and ``bist_done``
are low.
