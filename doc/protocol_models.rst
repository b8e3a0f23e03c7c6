.. ---------------------------------------------------------------------
.. protocol_models.rst  Model checking of the line-slot protocol
.. ---------------------------------------------------------------------

=====================================
Matelasse-PGE Protocol Models
=====================================

1 Line-Slot Protocol
====================

A staging slot is the unit of ownership between the coalescer, the read merge
and the responses. The coalescer opens a slot for a line when a pair misses,
the slot number travels in the AXI ID, the two response beats of the burst
are written into the slot's two staging rows, and the extractor reads the
rows for every pair that waits on the slot. The slot is freed when its line
is complete and its last waiting pair has been read. Two Murphi models check
this protocol before the coalescer and the read merge are written.

The message model (``model/pge_messages.m``) follows requests and responses
between the slices, the read merge and an AXI slave, one message at a time.
Every message may take any number of cycles, so the model covers every
latency but says nothing about the rate. A message that arrives in a state
which does not expect it is an error.

The coalescer model (``model/pge_coalescer.m``) follows one slice from the
drainer to the extractor cycle by cycle, with the skid buffer, the address
and compare stages, the tag table, the slot counts, the waiting-pair queue,
the bypass register and the retired-window rule. It has only the stalls and
bypasses that the Matelasse-PGE Interface Specification (sections 3.5, 9
and 10) and the Matelasse-PGE Design Specification (sections 2.2, 4.4 and
4.5) state, plus the choices listed in section 4.

Both models pass. The rules in section 4 were each checked by breaking them
in a copy of a model, and section 5 turns each resulting counterexample into
a testbench case.

2 Message Model
===============

2.1 Contents
------------

Each slice opens a slot for a pair of a new line or merges the pair into the
open slot of its line, queues the request in its own request FIFO and sends
it to the top while it holds a credit. The top keeps one request queue per
slice and returns a credit when the read merge takes a request out of the
queue. The read merge loads the AR register from the heaviest slice's queue
when it holds a request, and otherwise from the others in round-robin order.
The round robin starts after the slice that it granted last and advances
only on its own grants. The model holds no pairs from which to find the
heaviest slice, so every grant may take any slice as the heaviest. Only the
grant reads it, so this covers a heaviest slice that changes in any cycle.
The read merge counts bursts from the grant to the last beat at the
north-edge response register and grants none while the count is at the cap.
The slave accepts the AR handshake,
answers each burst with two beats (``rlast`` on the second, OKAY or SLVERR on
each) and interleaves the beats of different IDs in any order. A register
stage carries the beats to the slices, and each beat either advances its
slot or is an error. The extractor reads complete slots only.

Reset follows the distribution of the Design Specification (section 8). ``rst_n`` resets the slave
and the top first, the slices one register stage later, and releases them in
the same order. The model allows one reset per run. Reset returns every
register to its start value, so a second reset would only repeat states
already seen, and every state of normal operation is reached again after
the reset. The deadlock check is made on the states after the reset, where
a further reset cannot hide a deadlock.

The sizes of the model are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - item
     - design
     - model
   * - slices
     - 4
     - 2
   * - staging slots per slice
     - 32
     - 2
   * - request queue per slice, initial credits
     - 4
     - 1
   * - line addresses per slice
     - any
     - 2
   * - waiting pairs per slot
     - up to ``WAIT_DEPTH`` + 1
     - 2
   * - response beats between slave and slice
     - register stages
     - 1
   * - burst cap of the read merge
     - 56
     - 3
   * - heaviest slice
     - most pairs of closed windows not extracted
     - any slice at each grant
   * - resets per run
     - any
     - 1

The cap of 3 keeps the design's order between one slice's slots, the cap and
all slots (32, 56 and 128). One slice can have both of its slots
outstanding, and the cap binds only on the two slices together.

2.2 Checks
----------

The model stops with an error on any of the following:

* a request for a slot that is not waiting for one, a request queue that
  overflows, or a credit that returns to a slice that holds them all;
* a second burst on an ID that is outstanding;
* a beat for a slot with no outstanding burst, ``rlast`` on the first beat,
  a second beat without ``rlast``, or a beat that carries another line than
  the one its slot asked for;
* a slice that holds two open slots for one line, or an open slot with no
  waiting pair;
* a burst that is held in more than one place, or a slot that is free,
  waiting for a credit or complete while a burst or beat for it is in flight
  (checked while no reset is in progress);
* credits that do not add up to the initial count over the slice, the top's
  queue and the return path;
* a slice with a waiting request that is passed over while it is the
  heaviest slice, or passed over twice by round-robin grants;
* a burst count that differs from the bursts in the AR register, at the
  slave and as last beats in the response register, or a last beat with no
  burst counted;
* a run in which no state has a request held back by the cap alone (a cover
  property, reported at the end of the run);
* a state, reached after the reset, from which the engine cannot return to
  every slot free with nothing in flight and a burst count of zero
  (deadlock). States at the cap are among them.

Each of the merge's checks was broken once in a copy of the model, which is
not kept, and run with the script of section 6. The results are given in the
table below. These copies have no testbench case in section 5.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - copy
     - error
     - states
   * - the merge keeps the slice that it last granted by priority while that
       slice has a request
     - heaviest slice with a request passed over (slice 0 granted while
       slice 1 is the heaviest and waits)
     - 925
   * - every grant to another slice counts as a pass, as in the round robin
       without priority
     - round robin passed a slice over twice
     - 10,993
   * - reset leaves the burst count, without the count check
     - deadlock (three grants, a reset, then two requests wait behind the
       cap)
     - 1,065,422
   * - a cap of 4, equal to all slots
     - cover not hit
     - 2,324,854

2.3 What it leaves out
----------------------

The model has no pair stream, windows or reorder window, and no data values.
A beat is known by its ID, its line and ``rlast``. Its staging row follows
from the slot state (the first beat fills row 0 and the second row 1), so the
rows carry no state of their own. Error beats take the same path as OKAY
beats, and the zero data that they write is not modelled. Rate and credits
beyond one are not checked.

With two slices a round-robin grant happens only while the heaviest slice
has no request, and then the other slice is the only one waiting. The
round-robin order is therefore never exercised, and of the bound in rule 3
only the heaviest slice's part is checked. With three slices the same script
stopped the model at 300 s after 6.8 million states without an error. The
register that holds a second grant behind the AR register is not modelled,
so a grant waits until the AR register is empty.

3 Coalescer Model
=================

3.1 Contents
------------

One transition of the coalescer model is one clock cycle of one slice. The
inputs of a cycle are whether the drainer reads a pair, the line and staging
row of the pair that enters the compare stage, whether a last response beat
arrives for a slot, and how many payload lanes hold a crossbar credit. The
drainer's move to the next window and the retired count arrive through
registers, so they change between two cycles. In a cycle the model:

1. lets a response beat write the staging SRAM and block the extractor read;
2. picks the extractor's first payload (bypass register, else the
   lowest-numbered ready entry) and a second payload from the same staging
   row;
3. decides for the pair in the compare stage between bypass, a waiting-queue
   entry and a stall, on the tags, free slots and free entries of the start
   of the cycle;
4. commits the reads, the merge or allocation and the frees in that order,
   so that a pair merging into a slot keeps it open;
5. advances stage A, the skid buffer and the drainer's read in flight.

A window streams out when its pairs have all been read in this slice, at any
later time. Window numbers are held relative to the retired count, which is
exact because the logic compares them only as (W - retired) mod 16 or for
equality.

The sizes of the model are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - item
     - design
     - model
   * - staging slots
     - 32
     - 2
   * - line addresses
     - any
     - 3
   * - waiting-pair queue entries
     - ``WAIT_DEPTH`` (64)
     - 2
   * - bypass register
     - 1
     - 1
   * - skid buffer entries
     - 2
     - 2
   * - closed windows not streamed out
     - 6
     - 3
   * - pairs per window in the slice
     - 0 to 512
     - any number
   * - crossbar credits per lane
     - 8
     - any pattern per cycle

3.2 Checks
----------

The model stops with an error on any of the following:

* a payload read from a slot whose line is not complete, or from a staging
  row other than the pair's own;
* a pair that joins the slot of another line, or two open slots for one line;
* a slot count that differs from the number of pairs in the waiting queue and
  the bypass register that name the slot, a free slot with a count, or an
  open slot without one (so no slot is freed with a waiting pair, and none
  is reused before it is free);
* a payload of window W written before window W-2 has streamed out;
* a skid buffer overflow;
* a state from which the slice cannot drain every window and free every slot
  (deadlock, so the oldest window always progresses).

With the message model's check that every beat carries the line of its
slot's request, the first three items give every pair the payload of its own
line. A pair leaves the waiting queue or the bypass register when it is
read, so it is read once.

The reorder slot itself is not modelled. The distributor closes a window at
1,024 pairs, so windows W-1 and W together hold at most 2,048 pairs and never
share a reorder slot. A payload of a window whose predecessor but one has
streamed out therefore never lands on a slot that still holds an unsent
payload, and the check on the window stands for the check on the slot.

3.3 What it leaves out
----------------------

The model holds three closed windows instead of six, to finish within five
minutes. With six, the same script stopped it at 300 s after 8.8 million
states without an error. With three, window 2 is the only one that must wait
for the retired count, so the model never has two windows waiting behind
the eligible ones. The drainer, the skid buffer and stage A carry valid bits only, and a
pair takes its line, row and window as it enters the compare stage, because
nothing ahead of the compare looks at them. The drainer may then read while
the window cap is reached, which the distributor prevents, so the model
allows more than the design does.

The request side (request FIFO, credits, AR) is abstracted to a slot that
waits for its last beat, and the first beat is not a separate step. The write
of the first beat blocks the extractor for a cycle, which the model already
allows through a cycle without lane credits. The reorder window, the
crossbar, the output stage and the other slices appear only as the freedom
of the retired count to move at any time after the oldest window is done.
The address computation is a plain register stage.

4 Rules for the Specification
=============================

Writing the models required the decisions below. Each is a rule for the
specification and the RTL, and the last column names the check that fails
when the rule is broken (section 5). Rules 2 to 7, 15 and 16 agree with
the Design Specification and are confirmed by the models. Rules 1 and 8 to
14 are not yet stated there.

.. list-table::
   :header-rows: 1
   :widths: 5 65 30

   * - no.
     - rule
     - check
   * - 1
     - A slot is reserved in the cycle its first pair misses: the tag is
       written and the slot is open from then on. Its request waits in a
       request FIFO in the slice with one entry per staging slot (32), so the
       FIFO cannot overflow and a missing credit never stalls the compare.
       Requests leave the FIFO in allocation order, one per credit.
     - request FIFO overflow, ownership
   * - 2
     - The top returns ``req_credit`` when the read merge takes the request
       out of the slice's queue, and each slice's queue holds 4 requests,
       the slice's initial credit count.
     - credits are conserved
   * - 3
     - The AR register is loaded only when it is empty or in the cycle of its
       handshake, and its address and ID are held until ``axi_arready``. The
       heaviest slice is granted whenever it has a request. The others are
       granted in round-robin order, which starts after the slice granted
       last by round robin and advances only on such a grant. A slice with a
       request waiting is therefore never passed over while it is the
       heaviest, and at most three times by round-robin grants. No request
       is granted while 56 bursts are counted from the grant to the last
       beat at the north-edge response register.
     - heaviest slice passed over, round robin, burst count, ownership,
       deadlock
   * - 4
     - A slot is freed only after its beat with ``rlast`` has been written
       and its last waiting pair has been read. An ID is therefore never
       reused while its burst is outstanding.
     - one outstanding burst per slot
   * - 5
     - A beat is written to staging row 2 x slot + ``axi_rlast``, so no beat
       counter per slot is needed. The slot accepts a first beat without
       ``rlast`` and then a beat with it. Any other beat is a protocol
       violation by the slave, for which the RTL has an assertion.
     - unexpected beat
   * - 6
     - A beat with SLVERR or DECERR is written as zeros and advances its slot
       like an OKAY beat, with no retry and no early free.
     - unexpected beat, deadlock
   * - 7
     - The staging rows of a slot are read only when the slot is complete, so
       the staging SRAM needs no reset and data from before a reset is never
       read.
     - payload from a slot whose line has not arrived
   * - 8
     - ``rst_n`` resets the AXI slave and the top before the slices and
       releases the slices last. A request that a slice sends while the top
       is in reset is lost, and the slice's own reset one cycle later
       restores its credits and frees its slots. The slices never leave
       reset before the top. The AXI slave must be reset with the engine.
     - one outstanding burst per slot, deadlock
   * - 9
     - The compare matches the pair's line against every open slot, whether
       its request is queued, outstanding or complete.
     - one open slot per line
   * - 10
     - The compare, the allocation and the queue-full test use the tags, the
       free slots and the free queue entries as they stand at the start of
       the cycle. A slot or entry freed in a cycle is taken from the next
       cycle on, which keeps the extractor out of the one-cycle compare.
     - all coalescer checks
   * - 11
     - A slot is freed at the end of a cycle in which its line is complete
       and its count after that cycle's merge and reads is zero. A pair that
       merges in the same cycle keeps it open. The count covers the waiting
       queue and the bypass register, so it needs ``WAIT_DEPTH`` + 2 values.
     - slot count matches its waiting pairs
   * - 12
     - A pair whose line is complete and whose window is eligible goes into
       the one-entry bypass register when the register is empty or read in
       the same cycle. Every other pair takes a waiting-queue entry,
       including one whose line is complete but whose window is not yet
       eligible. The bypass adds no stall, a full queue stalls only a pair
       that needs an entry, and the extractor reads the bypass register
       ahead of the queue.
     - window two before unsent
   * - 13
     - The extractor's second payload comes from another ready entry with
       the same slot and the same staging row (bit 3 of the row ID). The
       first payload uses lane 0, or lane 1 when lane 0 has no credit. A
       second payload is sent only while both lanes hold a credit, and uses
       lane 1. A response beat written in the cycle blocks the read.
     - payload from another row
   * - 14
     - The drainer reads the bucket SRAM only when the skid buffer count plus
       the read in flight is at most one, both taken from registers. Read
       data goes straight to stage A when the skid buffer is empty and
       stage A advances. Two entries then never overflow, and the drainer
       keeps one pair per cycle while the compare does not stall.
     - skid buffer overflow
   * - 15
     - A pair of window W is extracted, from the queue or the bypass, only
       when (W - retired) mod 16 is 0 or 1. Waiting-queue entries and the
       bypass register hold the 4-bit window number. With at most six closed
       windows the difference never exceeds 6, so the comparison never
       wraps.
     - window two before unsent
   * - 16
     - The drainer steps to the next window also when the slice holds no
       pair of it, so the retired count is never held back by an empty
       window.
     - deadlock

The one-pair-per-cycle rate of rule 14 follows from the issue condition and
was not model-checked. In a steady flow the skid buffer is empty and one read
is in flight, so the drainer reads every cycle. After a stall the two entries
cover the two cycles that the next read takes to reach stage A.

5 Counterexamples and Test Cases
================================

Each case below breaks one rule in a copy of a model. The checker's error and
the shortest trace that it printed are summarized, followed by the testbench
case that covers the same sequence on the RTL. The first column gives the
rule that was broken.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - rule
     - counterexample
     - testbench case
   * - 2
     - Credit returned when the slice sends the request: the credits no
       longer add up after one request, and the slice can send a fifth
       request into a full queue.
     - Hold ``axi_arready`` low and drive misses of 40 distinct lines into
       one slice. The slice's requests minus returned credits never exceed
       4, and every line is read once after ``axi_arready`` rises.
   * - 4
     - Slot freed when its first beat arrives: after the pairs on row 0 have
       been read the slot is reused, and the old burst's second beat meets
       the new request for the same ID.
     - Memory model that delays the second beat of a burst by 50 cycles,
       with other IDs' beats in between and all pairs on words 0 to 7. An
       assertion on ``axi_ar*`` allows one outstanding burst per ID.
   * - 8
     - Slave not reset with the engine: after the reset the slave still
       answers a burst that no slot is waiting for.
     - Reset in mid-traffic with about 48 bursts outstanding and the memory
       model reset too. No response arrives for an ID that is not
       outstanding, and the first pair after reset gets its own payload.
   * - 9
     - Compare against complete slots only: the second pair of a line whose
       request is still outstanding opens a second slot for the same line.
     - Four consecutive pairs in one 64-byte line with a 96-cycle round
       trip. Exactly one burst is issued for the line.
   * - 11
     - Free decided before the same-cycle merge: the slot is freed while the
       merged pair still waits on it.
     - Pair A of line L waits alone on a complete slot. Pair B of line L
       reaches the compare in the cycle in which A is read. B gets the
       payload of L, no second burst is issued for L, and the slot is not
       reallocated before B has been read.
   * - 12
     - Bypass without the retired-window rule: a pair of window 2 whose line
       is complete bypasses the queue and writes its payload while window 0
       is unsent.
     - Hold ``payload_ready`` low for 2,000 cycles in mid-stream, with
       window N+2 reusing lines that window N+1 still holds in staging. No
       reorder slot is written while its valid bit is set, and every
       payload leaves in order once ``payload_ready`` rises.
   * - 13
     - Second payload chosen by slot only: a pair on row 1 is extracted with
       the row 0 data read for the first pair.
     - Two pairs of one line with row IDs r and r + 8 (words in different
       beats), both waiting when the line completes. Each gets its own word.
   * - 14
     - Issue rule without the read in flight: with the waiting queue full
       the compare stalls for three cycles, and the third read finds both
       skid entries taken.
     - Fill the waiting-pair queue with pairs of outstanding lines by
       holding ``axi_rvalid`` low while the drainer runs at full rate. An
       assertion on the skid buffer, and no pair lost or duplicated.
   * - 15
     - Rule relaxed to a difference of 0, 1 or 2: a pair of window 2 is
       extracted while window 0 is unsent.
     - The ``payload_ready`` case of rule 12, with window N+2's lines not yet
       in staging, so that its pairs wait in the queue.

6 Running the Models
====================

``model/run.sh`` translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16``, runs it with two threads and a limit of 300 s, and prints
one line per model and a closing count. It fails on a missing tool, a model
that rumur rejects, a compile error, any error or deadlock that the verifier
reports, a missing state count and a run that exceeds the limit.
``make model`` runs the same script. The rumur package of
the distribution (``apt-get install rumur``, version 2025.02.02) was used.

The results of ``make model`` are given in the table below. The times are
the verifier's own, from two runs on a shared machine that gave the same
state counts. The coalescer model uses about two thirds of the limit, so any
growth of it needs a cut elsewhere. The message model's cover property was
hit in 57,344 states.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 14 24

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``pge_messages``
     - 2,135,638
     - 13,740,334
     - 100 to 102 s
     - no error found
   * - ``pge_coalescer``
     - 1,370,016
     - 14,405,848
     - 201 to 211 s
     - no error found

The nine broken copies of section 5 were run with the same script on the
copies in ``build/``, and it failed on each of them (``model: 0 passed, 9
failed``). The copies are not kept in the repository.
