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
views. Its outline is 300.240 x 182.520 um (a first estimate, fixed before the
slice is hardened). Signals use M1 to M7. M8 and M9 carry power only, and a
25 x 25 um region inside the outline is left free for the chip's thermal and
droop sensor (section 5.3).

Port functions, packets, reset behaviour and BIST are specified in the
Matelasse-PGE Interface Specification. Sizes, budgets and the internal
structure are given in the Matelasse-PGE Design Specification.

2 Ports and Sides
=================

The ports are grouped by interface below. Positions are in the block's frame,
from its south-west corner. The budgets are counted from the mean clock
arrival at the block's port registers and apply in both directions.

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
     - y 86.400 to 96.120 (channel)
     - probe stage, abutting
     - 400 ps, 4 fF
   * - ``axi_ar*``, ``axi_r*``
     - north
     - x 130.032 to 170.208 (spine)
     - NoC router, across the unit
     - 550 ps, 8 fF
   * - ``clk``
     - north
     - x 130.032 to 170.208 (spine)
     - clock tree of the unit
     - (section 3)
   * - ``payload_*``
     - east
     - y 86.400 to 96.120 (channel)
     - payload consumer
     - 450 ps, 4 fF
   * - ``scan_*``, ``test_mode``, ``bist_*``, ``status_error``, ``rst_n``
     - south
     - x 130.032 to 170.208 (spine)
     - test and control
     - 50% of the period in ``func``, 40% in ``shift``, 4 fF

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver. Every pair,
payload and AXI port meets a register directly inside the block.

3 Clocking
==========

The block has one clock port, ``clk``. In functional use it carries
``core_clk`` at 1.0 GHz. For scan shift a tester drives the same port at
100 MHz (``scan_clk``). The block has no clock multiplexer and generates no
clock of its own. Its clock tree starts at the ``clk`` pin and is balanced
inside, and the Liberty view of the block carries the insertion delay in its
arcs. Setup is signed off at SS, 0.63 V, 100 C with 5% OCV and 30 ps
uncertainty, and hold at SS and FF with 8 ps.

The two modes are set by ``scan_en`` and ``test_mode``, both 0 in functional
use and both 1 for shift.

4 Reset
=======

``rst_n`` is active low, may be asserted asynchronously and is released
synchronously inside the block. Its minimum length, with ``clk`` running, is
given in the Matelasse-PGE Interface Specification, section 7.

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
of which the macros account for at most 52 mW. The block's static drop is
held to 2.4% of the supply at peak (2.0% in the top, 0.4% in the slices),
which is 3% at 1.25 times peak. The drop in the package and bumps is outside
that figure. These power figures are estimates on abstract SRAM models with a
typical-only view.

5.2 Bump map
------------

The bumps are on a 50 um pitch, alternating VDD and VSS as a checkerboard
over the whole block. Site (i, j) lies at x = 25.12 + 50 i and
y = 16.26 + 50 j um (i from 0 to 5, j from 0 to 3) and carries VDD when
i + j is even. Each pad is 16 um square. The site (3, 2) at (175.12, 116.26)
lies over the keep-out and is left out, which leaves 12 VDD and 11 VSS bumps.
The package's bump array must match these sites.

5.3 Keep-out
------------

The keep-out is 25 x 25 um, centred 40% of the block width in from the east
edge and 40% of its height in from the north edge. In the block's frame it
spans x 167.644 to 192.644 and y 97.012 to 122.012. It holds no cell of the
block and no block wiring on M1 to M4, and its bump site is left out. The
block's M5 to M7 signals and its M8 and M9 mesh pass over it. The sensor and
its wiring on M1 to M4 are placed there by the chip team.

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
     - not yet defined
     - not yet defined
     - not yet built (the flow stops at placement)
   * - LEF
     - ``flow-slice-views`` (slice abstract for the top)
     - ``build/flow/pge_slice/views/``
     - not yet built, and taken from the placed slice only
   * - Liberty, slow and fast
     - ``flow-slice-views`` (slice)
     - ``build/flow/pge_slice/views/``
     - not yet built, and taken from the placed slice only
   * - LEF and Liberty of ``pge_top``
     - not yet defined
     - not yet defined
     - not yet built
   * - synthesized netlist
     - ``flow-slice-synth``, ``flow-top-synth``
     - ``build/flow/LEVEL/results/asap7/LEVEL/base/1_2_yosys.v``
     - built by the synthesis targets, without scan
   * - final netlist
     - ``signoff run signoff/LEVEL.toml``
     - ``build/signoff/LEVEL/layout/final.v``
     - not yet built
   * - SPEF, per corner
     - ``signoff run signoff/LEVEL.toml``
     - ``build/signoff/LEVEL/parasitics/``
     - not yet built
   * - SDC, modes ``func`` and ``shift``
     - none (source files)
     - ``flow/constraints/LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - written
   * - bump map
     - ``flow-bumps``
     - ``build/flow/pge_top/bumps.csv``
     - not yet built

The block is not signed off. No view above comes from a routed database yet,
so every timing or power figure taken from them is preliminary.

7 What the Chip Must Provide
============================

The block relies on the following from its surroundings:

* ``clk`` at the north pin, 1.0 GHz in functional use and 100 MHz from the
  tester during shift.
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
