.. ---------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ---------------------------------------------------------------------

===============================
Matelasse-PGE Design Review
===============================

1 Findings
==========

The plan was reviewed against the requirements alone before any design work.
Concrete cases were worked through it step by step and its budgets were
recomputed, and only faults with a failing case were kept. Findings R13 to R15
came from a second reading. R23 and R24 came from tests at the ports after the
first layouts, and R25 to R27 from a review of their fixes. Severity is high where the plan could not meet a
requirement, would return wrong data or would hang, and medium where a
requirement was at real risk. Testbench runs are named by their ``+test=``
entry.

The findings are listed below with their fixes, which are now part of the
Matelasse-PGE Design Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Slots reserved at acceptance. Window N (slots 0 to 1,023) is accepted
       in cycles 0 to 511, its payloads land in bucket order until about cycle
       1,130, and it has streamed out near 1,634. Window N+2 reuses those
       slots and must wait for it, so two windows take about 1,123 cycles and
       the rate is held near 1.82.
     - high
     - A slot is claimed when its payload is written. A slice extracts window
       W only after window W-2 has streamed out (``retired`` count), and pairs
       are queued in window order, so the oldest window always proceeds.
     - ``workload`` (at least 1.96), ``backpressure`` (``payload_ready`` low
       for 2,000 cycles), coalescer pipeline model
   * - R2
     - ``WAIT_DEPTH`` of 64 at a 96-cycle round trip. An entry stays about 124
       cycles, so a slice carries 64 / 124 = 0.52 pairs per cycle against a
       mean share of 0.5. The heaviest slice of a random window, about 270
       pairs, needs about 520 cycles while the window is accepted in 512.
     - medium
     - The figure and the tolerated round trip are stated. A pair whose line
       has arrived bypasses the queue. The rate is measured at the depth that
       the first synthesis sets.
     - ``workload``, ``uneven`` (30% of the pairs to one slice, rate printed)
   * - R3
     - A window holds 1,023 pairs and slice 1 holds entries 0 to 255. A
       two-pair beat sends both pairs to slice 1. Lane 0 closes the window as
       entry 256 (SRAM 0) and lane 1 opens the next as entry 0 (SRAM 0), so
       one append slips to the seventh edge and breaks the append rule.
     - high
     - A window closes only between beats. A beat that would pass a limit
       goes whole into the next window.
     - ``limits`` (one-pair beat across a close, 512 pairs in one slice in
       mid-beat), with the RTL assertions of the append rule
   * - R4
     - A flush after positions 777 to 786. The last slot, 786, is the even
       half of its word, and the word waits for slot 787, which belongs to
       the next window. If no pair follows, payload 786 never leaves.
     - high
     - The distributor passes each window's last slot to the output stage,
       which sends that word with ``payload_keep`` 2'b01 and its other half
       later with the next window under 2'b10.
     - ``config`` (flushes at odd and even counts, a flush followed by idle
       input, back-to-back flushes, a flush of an empty window),
       ``even_window``
   * - R5
     - Reset of the engine alone with about 48 bursts outstanding. Slot 0 is
       reallocated under ID {0,0}, and the burst issued for that ID before
       the reset answers the new request, so its pairs get the wrong line
       with no error.
     - high
     - ``rst_n`` is ARESETn of the AXI4 master and the NoC slave is reset
       with the engine. ``axi_arvalid`` is low in reset and held until its
       handshake.
     - ``reset`` (slave reset with the engine, a beat in the first cycle after
       each reset), the bench slave's assertion that every beat is for an
       outstanding ID
   * - R6
     - A set-base packet closes a window of 700 pairs that drains later. With
       a single base register the whole window is gathered from the new
       column.
     - medium
     - Base and shift are latched per window and sent to the slices with its
       close. Tags hold full line addresses.
     - ``config`` (base change while the previous window drains, checked
       against the reference model)
   * - R7
     - ``bist_start`` in mid-traffic. The March sweep holds the staging buffer
       for 640 cycles. Response beats arriving then are neither written nor
       refused, their slots never complete, and after 32 such slots
       ``pair_ready`` stays low.
     - medium
     - BIST is a session that starts only before the first beat after reset,
       holds ``pair_ready`` and ``axi_arvalid`` low, and ends with a reset.
       ``bist_start`` at any other time is ignored.
     - ``bist`` on RTL and on the final netlist (sessions, a stuck bit in
       each macro kind, ``bist_start`` during traffic)
   * - R8
     - The top's own flops come to about 4,300, about 21,000 instances and
       2,800 um2, against 1,760 um2 planned. The strip between the bank
       columns of a 33 um spine holds about 900 um2 at 52%.
     - high
     - The spine is widened to about 40 um, and both levels are sized again
       from the first synthesis.
     - first synthesis of both levels (cell and flop counts), floorplan check
       in CI (utilization at each level)
   * - R9
     - On a 311 x 193 um die the keep-out spans x 174.1 to 199.1 and y 103.3
       to 128.3, and the NE slice starts at x 172.0 and y 101.5. Every resize
       moves it in all four copies, and a wider spine makes it straddle the
       spine and overlap a bank column.
     - medium
     - Each level blocks its own part. The die is fixed before the slice is
       hardened, one parameter file feeds both floorplans, and the bank
       column stays clear.
     - floorplan check in CI (no cell and no M1 to M4 wire in the keep-out,
       on each level's placed design)
   * - R10
     - At about 1.6 W/mm2 each rail of the checkerboard has one bump per
       5,000 um2, twice the current per bump of a same-rail 50 um array, and
       one site near the crossbar is missing. Scaled from a comparable grid,
       the top alone reads about 2.6% at peak against a share of 1.8%.
     - medium
     - The split is 2.0% for the top and 0.4% for the slice, whose own drop
       is typically near 0.2%. The top has a dense interleaved M8 and M9
       mesh under every pad.
     - IR run of ``pge_top`` on the real bump map at the first full pass
   * - R11
     - The coalescer's hit and stall are known about 670 ps after the clock
       at the slow corner in LVT. Driving the bucket SRAM's ``ce_in`` from
       them adds buffering, the BIST mux, hold buffers and setup, about
       1,030 ps in all.
     - medium
     - A two-entry skid buffer sits between the drainer and the coalescer,
       and the compare is mapped in LVT.
     - placed timing of ``pge_slice`` at the slow corner, with the
       coalescer's worst paths in the run record
   * - R12
     - An asynchronous reset at the top. No ASAP7 scan flop has an
       asynchronous reset, so about 2,200 top flops would stay out of the
       chains or need a mux each.
     - medium
     - Every flop except the reset synchronizer resets synchronously or not
       at all.
     - scan shift simulation through every chain on the final netlist, chain
       check in CI (every flop but the synchronizer in a chain)
   * - R13
     - Row IDs ``16 x (i mod 64)`` at shift 4. The four slices drain bucket b
       at the same time, and all its slots have the same ``s[3:1]``. With the
       bank taken as (s/2) mod 8, all eight lanes write one bank, and the
       rate falls to one payload per cycle.
     - high
     - The bank is ``s[3:1] ^ s[6:4] ^ s[9:7]``, which gives the four slices
       different banks and spreads each bucket over all eight.
     - ``strided`` (rate printed)
   * - R14
     - One-pair windows, each closed by a flush, while the output is held
       back. Nothing limits the closed windows waiting to stream out, so
       3-bit window numbers alias after eight windows and the queue of last
       slots overflows.
     - high
     - At most six closed windows wait (``pair_ready`` low at six). Window
       numbers are 4 bits, and every waiting entry carries its window
       number.
     - ``backpressure`` (one-pair windows with ``payload_ready`` low)
   * - R15
     - A window ends on slot 2k, so word k is shared with the next window.
       The read of word k under ``payload_keep`` 2'b01 can meet the write of
       slot 2k+1 in the same cycle, and the two-port bank's result for a
       read and a write of one address is undefined.
     - high
     - The write is delayed by one cycle. The register file model returns X
       and fails an assertion on a read and a write of one address.
     - ``even_window`` (windows ending on an even slot, each followed at once
       by the next, which is gathered while the first streams out)
   * - R16
     - The first top RTL held 7,917 flops, because the crossbar's eight
       queues of eight 43-bit entries (2,840 flops) were not in the plan's
       estimate. Eight chains of at most 800 flops hold 6,400, so the scan
       stitch stopped.
     - high
     - Four-entry queues with four credits per lane, one broadcast pair and
       close bus to the slices, the north slices fed from the north-edge
       response register with one repeater for the south row, and a
       three-word output queue: 6,085 flops. A lane still carries 0.67
       payloads per cycle, above a slice's mean share of 0.5.
     - run record r03; ``workload`` (1.9687)
   * - R17
     - At the planned ``WAIT_DEPTH`` of 64 the sustained run gave 1.853
       payloads per cycle against the goal of 1.96, which R2 had put at risk.
     - high
     - ``WAIT_DEPTH`` is 96, the top of the accepted range. The slice then
       synthesizes to 33,196 cells against the estimate of 24,000, within the
       ceiling of 48,000.
     - run record r02; ``workload``, ``uneven``
   * - R18
     - The slice bypassed its reset register when ``test_mode`` was high, so
       the ``rst_n`` port reached every slice flop with a reset in one cycle.
       Where ``test_mode`` is not held, as in the flow, that path missed
       setup by 79 ps.
     - medium
     - The bypass is removed. The reset register is a scan flop, so the
       tester sets it through the chain.
     - run record r05; ``reset``
   * - R19
     - Top placement missed by 328 ps (r07) and then 594 ps (r08): the read
       decision looked up 2,048 valid bits in one cycle, ``payload_ready``
       crossed 150 um into the output queue, and the decision fed the
       crossbar's write hold in the same cycle.
     - high
     - The valid bits of the pointer's row and the next are held in
       registers and the row after is fetched in two registered stages; the
       banks are read from registers a cycle after the decision into a
       four-word queue at the east edge. Worked through cycle by cycle for
       writes to the current, next, fetched and following rows around a
       crossing, the window-end word and long ``payload_ready`` stalls; the
       queue's room and the FIFO head registers proved for all reachable
       states, the row registers checked to 30 cycles. No fault found.
     - run records r08 to r10; ``workload`` (1.9684), ``backpressure``,
       ``even_window``
   * - R20
     - A crossbar FIFO's read pointer selected the head's bank and the
       request crossed 112 um of spine to the bank arbiters in the same
       cycle (-80 ps, r09).
     - medium
     - Each FIFO keeps the head's valid bit and bank in registers of their
       own (32 flops); an assertion checks them against the head entry.
     - run record r10; every bench run
   * - R21
     - The unbroken bank columns left the channel a 2.2 um gap to cross the
       spine, and a trial global route overflowed by 1,618 tracks there.
     - medium
     - The columns are split by the channel, two banks below and two above
       (98 tracks of overflow left, with 25% of each layer reserved). The
       doubled M6 band of the grid is still sized for the unbroken columns
       and leaves 7 to 10 um of the outer banks outside it.
     - run records r09, r10
   * - R22
     - The slices' timing views carried the tree's insertion delay only in
       their arcs, so the top's tree clocked the slice pins with the top's
       registers and hold repair stopped at 6,702 buffers.
     - high
     - The views' clock pin gets the slices' mean register arrival as its
       clock tree path, which the tree builder balances against.
     - run record r11
   * - R23
     - Traffic running, ``rst_n`` falls between two rising edges. The port
       registers clear through the distribution register at the second edge,
       so ``axi_arvalid`` is high at the first two edges in reset, beats are
       taken there and lost, and payload words are handed over.
     - high
     - The synchronizer's output, which clears at once, gates the four
       handshake outputs and the inputs that pair with them.
     - run record r30; every run checks the four outputs from the first edge
       in reset, and ``reset`` offers beats, payload room and a waiting
       request across each reset
   * - R24
     - Random streams at the sustained rate (24 windows, lines of four pairs
       or of k and 8 - k, round trips of 96 and 99 cycles) gave 1.9264 at
       worst. 80 to 104 bursts were in flight, a burst's last beat came about
       160 cycles after its handshake, and every slice had an equal share of
       the R channel, so the heaviest slice of a window stalled on its full
       waiting-pair queue and held ``pair_ready`` at window ends.
     - high
     - At most 56 bursts in flight, and the slice with the most work left is
       granted first. The order of two slices' requests stays free at the
       ports, because the work left cannot be seen there.
     - run record r30; ``workload`` (worst of eight streams), ``uneven``
   * - R25
     - The gate of R23 makes the four outputs fall at any point of a cycle.
       A probe stage or payload consumer that is not reset with ``rst_n`` can
       see ``pair_ready`` or ``payload_valid`` fall inside its capture window.
     - medium
     - None in the block. The outputs must follow the asynchronous
       assertion, as AXI4 asks of ARVALID and as no port may complete a
       transfer in reset. The Matelasse-PGE Integration Notes (section 4)
       ask the chip to assert ``rst_n`` from a register on ``clk`` and to
       time the path to the neighbours.
     - not simulated with delays
   * - R26
     - The second-heaviest slice of a random window holds about 265 pairs. At
       the residence of a slice that is not served first (about 190 cycles)
       it carries 0.505 pairs per cycle and needs 524 cycles against 512.
     - medium
     - None needed. The priority moves to that slice whenever its work left
       leads, and the worst sustained stream stays above 1.96.
     - run record r30; ``workload``
   * - R27
     - R24 adds 52 top flops, 6,395 against the 6,400 that eight chains of
       800 hold (chains of 799 and 800).
     - medium
     - None needed while the count fits. The eight top chains and their
       limit of 800 are fixed by the plan, so a further top flop must be paid
       for with one taken out elsewhere.
     - run record r30 (the top's scan stitch)
