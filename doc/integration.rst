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
port registers, apply in both directions and hold in mode ``func``.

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
inside, and the Liberty view of the block is to carry the insertion delay in
its arcs. The block's own tree has not been run yet, and no Liberty view of
the block exists (section 6). Setup is to be signed off at SS, 0.63 V, 100 C
with 5% OCV and 30 ps uncertainty, and hold at SS and FF with 8 ps.

The two modes are set by ``scan_en`` and ``test_mode``, both 0 in functional
use and both 1 for shift.

4 Reset
=======

``rst_n`` is active low, may be asserted asynchronously and is released
synchronously inside the block. Its minimum length, with ``clk`` running, is
given in the Matelasse-PGE Interface Specification, section 7. In mode
``func`` it has no input budget, and the wire from the pin to the reset
synchronizer is held to 1,000 ps inside the block. In mode ``shift`` the
tester drives it as a synchronous input within 40% of the period.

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

The peak is the sustained workload at full rate, estimated at about 100 mW,
of which the macros account for at most 52 mW. The block's static drop is to
be held to 2.4% of the supply at peak (2.0% in the top, 0.4% in the slices),
which is 3% at 1.25 times peak. No power or IR run has been made yet. The
drop in the package and bumps is outside that figure. These power figures are
estimates on abstract SRAM models with a typical-only view.

5.2 Bump map
------------

The bumps are on a 50 um pitch, alternating VDD and VSS as a checkerboard
over the whole block, and the array is anchored on the keep-out centre. Site
(i, j) lies at x = 7.360 + 50 i and y = 26.360 + 50 j um (i from 0 to 6,
j from 0 to 3) and carries VDD when i + j is even. Each pad is 14 um square.
The site (4, 2) at (207.360, 126.360) lies over the keep-out and is left out,
which leaves 13 VDD and 14 VSS bumps. The package's bump array must match
these sites. ``make flow-bumps`` writes them to ``bumps.csv`` (section 6).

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

The views are built under ``build/`` of the block's own checkout, never
committed. The table below gives each view, the make target that produces it
and where it is written. ``LEVEL`` is ``pge_top`` or ``pge_slice``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 38 26

   * - view
     - make target
     - location
     - status
   * - GDS
     - ``flow-slice-final``, ``flow-top-final``
     - ``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.gds``
     - not built, because neither level is routed
   * - LEF
     - ``flow-slice-views`` (slice abstract for the top)
     - ``build/flow/pge_slice/views/``
     - written from the placed slice (``SLICE_VIEW_SOURCE=3_place``) for the
       top's placement and early check, and by default taken from the final
       database, which does not exist yet
   * - Liberty, slow, fast and typical
     - ``flow-slice-views`` (slice)
     - ``build/flow/pge_slice/views/``
     - as the LEF
   * - LEF and Liberty of ``pge_top``
     - not yet defined
     - not yet defined
     - not built
   * - synthesized netlist
     - ``flow-slice-synth``, ``flow-top-synth``
     - ``build/flow/LEVEL/results/asap7/LEVEL/base/1_2_yosys.v``
     - built by the synthesis targets, without scan
   * - final netlist
     - ``signoff run signoff/LEVEL.toml``
     - ``build/signoff/LEVEL/layout/final.v``
     - not built
   * - SPEF, per corner
     - ``signoff run signoff/LEVEL.toml``
     - ``build/signoff/LEVEL/parasitics/``
     - not built
   * - SDC, modes ``func`` and ``shift``
     - none (source files)
     - ``flow/constraints/LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - written
   * - bump map
     - ``flow-bumps``
     - ``build/flow/pge_top/bumps/bumps.csv``, with the IR feed points in
       ``bump_points.csv``
     - written from the parameter file

The block is not signed off. The slice has reached its clock tree and a
global route (run r08), and the top detailed placement (runs r07 and r08).
No view above comes from a routed database yet, so every timing or power
figure taken from them is preliminary.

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
