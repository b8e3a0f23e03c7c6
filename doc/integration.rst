.. ---------------------------------------------------------------------
.. integration.rst  Notes for integrating Matelasse-PGE in the chip
.. ---------------------------------------------------------------------

==================================
Matelasse-PGE Integration Notes
==================================

1 Block
=======

Matelasse-PGE is delivered as one hard block, ``pge_top``, placed behind the
probe stage of each join unit. It contains four copies of the hardened slice
``pge_slice`` and 28 SRAM macros, which the chip sees only through the top's
views. Its outline is 345.600 x 210.600 um, sized from synthesis in run r07
and fixed before the slice is hardened. Signals use M1 to M7. M8 and M9 carry
power only, and a 25 x 25 um region inside the outline is left free for the
chip's thermal and droop sensor (section 5.3).

Port functions, packets, reset behaviour and BIST are specified in the
Matelasse-PGE Interface Specification. Sizes, budgets and the internal
structure are given in the Matelasse-PGE Design Specification.

2 Ports and Sides
=================

The ports are grouped by interface below. Positions are in the block's frame,
from its south-west corner, and give the centres of the first and last pin of
each side. The channel spans y 100.440 to 110.160 and the spine x 149.472 to
196.128. The budgets are counted from the mean clock arrival at the block's
port registers, apply in both directions and hold in mode ``func``. The
block is built against two such means: that of the top level's own
registers, which its sign-off run counts, and that of every register
including the slices', which flat timing across the hierarchy counts and
which lies 28.7 ps earlier at SS and 9.1 ps earlier at FF (run r31). It
meets the first everywhere. Against the second, one hold path misses:
``scan_in[35]`` into a scan flop's SI pin in mode ``func`` at SS, by
14.8 ps (run r32); ``scan_in`` carries no function in that mode.

.. list-table::
   :header-rows: 1
   :widths: 26 10 26 18 20

   * - ports
     - side
     - position (um)
     - partner
     - budget outside the block
   * - ``pair_*``
     - west
     - M4, y 100.524 to 110.076 (channel)
     - probe stage, abutting
     - 400 ps, 4 fF
   * - ``axi_ar*``, ``axi_r*``
     - north
     - M5, x 150.540 to 194.508 (spine)
     - NoC router, across the unit
     - 550 ps, 8 fF
   * - ``clk``
     - north
     - M5, x 158.844, among the AXI pins
     - clock tree of the unit
     - (section 3)
   * - ``payload_*``
     - east
     - M4, y 100.572 to 110.028 (channel)
     - payload consumer
     - 450 ps, 4 fF
   * - ``scan_*``, ``test_mode``, ``bist_*``, ``status_error``
     - south
     - M5, x 150.684 to 194.364 (spine)
     - test and control
     - 50% of the period, 4 fF
   * - ``rst_n``
     - south
     - M5, x 150.684, first of the south pins
     - reset of the unit
     - asynchronous (section 4)

Each pin is a 0.024 x 0.192 um shape at the block edge. The pins of one side
are spread evenly over its free tracks in bus and bit order, and the north
and south pins keep clear of the block's M5 power straps. In mode ``shift``
every port has 40% of the 10 ns period outside the block. Every input is
timed with a ``BUFx2_ASAP7_75t_R`` driver. Every pair, payload and AXI port
meets its first register directly inside the block, through at most the few
gates of that register's enable, decode or count logic.

3 Clocking
==========

The block has one clock port, ``clk``. In functional use it carries
``core_clk`` at 1.0 GHz. For scan shift a tester drives the same port at
100 MHz (``scan_clk``). The block has no clock multiplexer and generates no
clock of its own. Its clock tree starts at the ``clk`` pin and is balanced
inside, and the Liberty views of the block carry the insertion delay in
their arcs (section 6). Setup is to be signed off at SS, 0.63 V, 100 C with
5% OCV and 30 ps uncertainty, and hold at SS and FF with 8 ps.

The two modes are set by ``scan_en`` and ``test_mode``, both 0 in functional
use and both 1 for shift.

In functional mode the setup paths from ``scan_in`` are false
(``pge_top.func.sdc``): with ``scan_en`` at 0 every scan flop takes its D
input, and ``scripts/scan_in_proof`` shows on the final netlists of both
levels that no register's next state and no output then depends on
``scan_in`` (``make scan-in-proof``). Their hold stays checked, and shift
mode times them on ``scan_clk``. The exception holds only while
``scan_en`` is 0 in functional use.

4 Reset
=======

``rst_n`` is active low, may be asserted asynchronously and is released
synchronously inside the block. Its minimum length, with ``clk`` running, is
given in the Matelasse-PGE Interface Specification, section 7. In mode
``func`` it has no input budget, and the wire from the pin to the reset
synchronizer is held to 1,000 ps inside the block. In mode ``shift`` the
tester drives it as a synchronous input within 40% of the period.

The fall of ``rst_n`` reaches ``pair_ready``, ``axi_arvalid``,
``axi_rready`` and ``payload_valid`` through the synchronizer's asynchronous
clear and a gate at each port, a path that is not timed in ``func``. They
therefore fall within the cycle, as AXI4 allows for ARVALID when ARESETn is
asserted. The NoC port is reset with the block. The probe stage and the
payload consumer, if they are not reset with it, sample these outputs
falling at any point of a cycle, so the chip must assert ``rst_n`` from a
register on ``clk`` and time the path from that register through the
block's pins to the neighbours' registers.

``rst_n`` is also ARESETn of the block's AXI4 read master. The NoC slave
port that the block talks to must be reset by the same signal, at the same
time. A burst issued before a reset is then never answered after it, and
the block relies on that, because its IDs are reused at once after reset.
A reset in mid-traffic loses every pair accepted before it.

``test_mode`` high bypasses the reset synchronizer and is for test only.

5 Power and Bumps
=================

5.1 Supplies
------------

The block has one supply domain, VDD and VSS. The supply pins of its
abstract are the M9 straps under the bump sites of the map in section 5.2,
and the block is fed through those bumps alone. The grid inside reaches M7,
the slices' M6 grid and the standard-cell rails from the M8 and M9 mesh.

The peak is the sustained workload at full rate. The block's static drop is
to be held to 3% of the supply on each rail at 1.25 times peak power. The
drops of the two levels add, so at peak the top is given 2.0% and the slices
0.4%, which is 2.5% and 0.5% at 1.25 times peak. The drop in the package and
bumps is outside that figure.

``make ir-report`` takes the per-net voltage files of the full sign-off runs
of both levels, which are made at the peak power at TT, and scales every
drop by 1.25. Static drop is linear in the load current, so no solver is run
again. At each slice it adds the top's drop at the slice's supply pins to
the slice's own worst drop. The report fails when an input is missing or
cannot be read, and when any slice is over 3%.

The figures at 1.25 times peak below come from the full sign-off runs of
the top of run r32 and the slice of run r31 (``make ir-report``). The
top's run counts 208.4 mW at peak, of which each slice is 34.0 mW. They rest on
abstract SRAM models with a typical-only view, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - rail
     - top, worst
     - slice, worst
     - sum at the slices
     - limit
   * - VDD
     - 2.08%
     - 0.34%
     - 2.07% to 2.35%
     - 3%
   * - VSS
     - 2.01%
     - 0.39%
     - 2.03% to 2.33%
     - 3%

The limit is met at every slice; the highest sums are at ``u_slice1``. The
top's worst VDD drop lies in the spine at (163.2, 143.4) um and its worst
VSS drop at the north edge of the spine.
The map below shows the top's drop around the depopulated bump and the bank
columns at 1.25 times peak (run r32, ``make handoff-pictures``).

.. image:: images/pge_top_ir.png
   :width: 100%

5.2 Bump map
------------

The bumps are on a 50 um pitch, alternating VDD and VSS as a checkerboard
over the whole block, and the array is anchored on the keep-out centre. Site
(i, j) lies at x = 7.360 + 50 i and y = 26.360 + 50 j um (i from 0 to 6,
j from 0 to 3) and carries VDD when i + j is even. Each pad is 14 um square.
The site (4, 2) at (207.360, 126.360), named ``B2_4``, lies over the keep-out
and is depopulated, which leaves 13 VDD and 14 VSS bumps. The package's bump
array must match these sites.

The map is kept as ``doc/bump_map.txt``, one row a site with its name, net,
centre in the block's frame and pitch. It is generated from the floorplan
parameters, and ``make bump-map`` generates it again and fails when the
committed copy differs. ``make flow-bumps`` writes the same sites, with the
IR feed points on the M9 straps under each pad, for the flow.

.. image:: images/bump_map.png
   :width: 80%

5.3 Keep-out
------------

The keep-out is 25 x 25 um, centred 40% of the block width in from the east
edge and 40% of its height in from the north edge. In the block's frame it
is centred at (207.360, 126.360) and spans x 194.860 to 219.860 and y 113.860
to 138.860, across the east edge of the spine and the inner corner of the NE
slice. It holds no cell of the block and no block wiring on M1 to M4, and a
1 um halo around it holds no cell either. Its bump site is left out. The
block's M5 to M7 signals and its M8 and M9 mesh pass over it. The sensor and
its wiring on M1 to M4 belong to the chip.

6 Hand-off Views
================

6.1 Views
---------

``make views`` writes the views of each level into ``build/views/LEVEL/``
(``LEVEL`` is ``pge_top`` or ``pge_slice``) from the level's final database
and GDS with the committed scripts and constraints. A key file in
``build/views/keys/`` holds the hashes of that database, its GDS, the view
scripts, the constraints and the level's settings, so a level's views are
written again whenever the content of one of them changes. The views are
never committed. They are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - view
     - file
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - The final stage's ``6_final.gds``. The top's already holds the slice's
       final layout. The SRAM and register file macros have no layout in the
       platform and stay empty cells.
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       which obstructs the bounding box of every shape on each layer that
       has one. The slice's north margin, which faces the top's channel,
       holds routing obstructions so that no route runs there; they are
       left out of the abstract, which then ends at the core's edge there
       (y 99.383 um) and leaves the margin to the level above.
   * - Liberty, slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` in one OpenROAD session a corner, on the final
       database with the final stage's extracted parasitics and propagated
       clocks, from ``LEVEL.flow.sdc`` without its port drivers. The clock
       pin carries the mean clock arrival at the level's registers as its
       clock tree path.
   * - gate netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - ``write_verilog`` on the final database, without the physical-only
       cells, the second with supply pins.
   * - SPEF
     - ``LEVEL_rc0.spef``
     - OpenRCX on the final database with the platform's extraction rules.
       These hold one process corner, ``rc0``, which serves every timing
       corner.
   * - SDC, modes ``func`` and ``shift``
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``flow/constraints/LEVEL.MODE.sdc`` read on the final database with
       its extracted wires at the slow corner, written with ``write_sdc``.

A session with several corners loaded gives the fast view the slow corner's
clock-to-output, which hides hold misses above the block, so each Liberty
view is written alone. A port driver in the constraints would be counted
into every arc of the model, so the views are written without one. The port
budgets in the written SDC refer to the register clock pin nearest the mean
clock arrival of that database (``-reference_pin``), so the SDC holds for
the database that it was written from only.

Every timing view rests on the SRAM and register file macros' typical-only
Liberty, which stands in at every corner with a 10% derate. Timing figures
taken from the views are therefore estimates. Both levels pass their
sign-off runs (the slice on run r31, the top on run r32), but flat timing
fails on one hold path (section 2), so the block is not signed off;
``signoff/pending`` holds two rows, that miss and the top's placed
utilization.

6.2 Reports
-----------

The reports of the hand-off are written under ``build/`` by the targets in
this table.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - target
     - output
     - contents
   * - ``make bump-map``
     - ``build/handoff/bump_map.txt``
     - the map of section 5.2, compared with ``doc/bump_map.txt``
   * - ``make ir-report``
     - ``build/handoff/ir_report.txt``
     - static drop per level and rail at 1.25 times peak, and the sum at
       each slice (section 5.1)
   * - ``make timing``
     - ``build/timing/LEVEL/MODE.CORNER.log``, ``build/timing/summary.txt``
     - setup and hold figures, the worst paths, and slew, capacitance and
       fanout violators of each level and mode at SS and FF, on the views'
       extracted wires
   * - ``make timing``
     - ``build/timing/flat/``
     - flat setup and hold of the top with its four slices
       (``scripts/flat_timing``) on the views' netlists and SPEF
   * - ``make handoff-pictures``
     - ``doc/images/bump_map.png``, ``doc/images/pge_top_ir.png``
     - the pictures of section 5

``scripts/timing_excerpt`` prints a short table of the timing figures and
the worst path of each session, for a run record; the excerpt of run r32
is ``runs/r32_timing_excerpt.txt``. The timing target fails when a session
does not end with its figures. Negative slack is left to the sign-off run
and ``scripts/flat_timing``.

7 Simulation
============

The RTL and the netlists are simulated with the tools below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - simulator
     - reads
     - use
   * - Verilator 5
     - RTL, SRAM models, testbench
     - the self-checking testbench, coverage and mutants
   * - Icarus 13
     - final netlists, SRAM models
     - four-state reset, scan shift through every chain, memory BIST

The RTL does not elaborate in Icarus 13. Icarus accepts a variable index in
a select of a packed array only on the last dimension selected, and
``pge_slot_valid`` indexes ``quarter_valid`` and ``quarter_valid_q``
(8 x 4 x 2 bits) with the loop variables ``bank`` and ``quarter`` inside an
``always_comb`` loop. Every other RTL file elaborates. A chip simulation that
reads the RTL in Icarus must index these two arrays as one dimension of 32
entries (entry 4 x bank + quarter), or use the netlist instead.

8 What the Chip Must Provide
============================

The block relies on the following from its surroundings:

* ``clk`` at the north pin (x 158.844), 1.0 GHz in functional use and
  100 MHz from the tester during shift.
* ``rst_n`` to the block and, as ARESETn, to the NoC slave port of the AXI4
  read master, so that the two are reset together.
* The probe stage abutting on the west edge, driving and capturing
  ``pair_*`` at the channel within the 400 ps budget.
* The NoC router on the north side, within 550 ps on every AXI channel, and
  the payload consumer on the east side, within 450 ps.
* ``test_mode`` and ``scan_en`` at 0 in functional use, and ``bist_start``
  only as the Matelasse-PGE Interface Specification, section 8, allows.
* A bump array that matches the map of section 5.2, with no bump at the
  keep-out site.
* The thermal and droop sensor in the keep-out of section 5.3.
