# Matelasse-PGE

Matelasse-PGE is the payload gather engine behind the probe stage of a
columnar hash-join unit. It takes matched pairs (build row ID, output
position) at two per cycle, reads each pair's 32-bit payload from a payload
column over one AXI4 read master, and returns the payloads in probe order at
two per cycle. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a
top level, `pge_top`, holding four copies of the hardened slice `pge_slice`
and 28 SRAM macros.

![Routed top of run r28: four slices in the corners, the spine and channel with the reorder window's banks, the distributor and the output stage in the gaps between the slices, cells coloured by unit](doc/images/pge_top_r28_routed.png)

**The top at the current RTL is not signed off.** Two faults found at the
top's ports were mended in the RTL after the last sign-off (run r30,
commits `f6eec19` and `d5aa7be`): the four handshake outputs now stop at
the first rising edge of a reset, and the read merge grants the slice with
the most work left first and keeps at most 56 bursts in flight, which
lifts the worst sustained stream from 1.9461 to 1.9875 payloads per cycle.
Both mends are in the top's own logic, and the slice's RTL is unchanged.
The top has not yet been laid out from the mended RTL (see Open).

The signed-off databases are of the RTL before those mends (commit
`ef33315` and earlier): **SIGNOFF PASS pge_slice: 29 passed** (run r19b,
whose slice run r30 rebuilt byte for byte up to its detailed route) and
**SIGNOFF PASS pge_top: 29 passed** (run r28, commit `bec3315`, on the
r19b slice), with the project's own checks passing on the same final
databases: flat timing in both modes at both corners, the scan_in proof,
scan shift, the four-state reset run and BIST, the floorplan check and
the SLVT share. Every timing and power figure rests on the SRAMs'
typical-only views and is an estimate. No release has been made.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`).
The rows from the testbench through top flops are of the current RTL. The
layout rows after them are of the RTL before run r30: the slice's hold for
the current slice, whose RTL is unchanged, and the top's do not hold for
the current top.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, payloads per cycle | at least 1.96 | 1.9875, the worst of eight streams (96 and 99-cycle round trips, lines of four and of k and 8 - k pairs) | sign-off bench, `+test=workload +seed=1`, commit `e4fac8c` (r30) |
| uneven split (30% to one slice) | printed | 1.9848, the worst of four streams | same bench, `+test=uneven +seed=2` (r30) |
| testbench runs | all pass | 12 of 12, both levels (the slice is tested where it stands, by the top's bench) | sign-off bench runs of both levels, commit `e4fac8c` (r30) |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | slice 28 / 17 (29 / 17 with the slice testbench), top 29 / 19 | sign-off mutant runs of both levels, commit `e4fac8c` (r30) |
| line and branch coverage | 90% | slice 99.6% / 99.6%, top 99.8% / 99.8% | sign-off coverage runs of both levels, commit `e4fac8c` (r30) |
| slice cells (flow synthesis) | at most 48,000 | 33,143 at `WAIT_DEPTH` 96 | r07 |
| top flops in eight chains of 800 | at most 6,400 | 6,395 (chains of 799 and 800) | r30, scan stitch at global placement |
| slice placed WNS, slow corner, ideal clocks | no worse than -50 ps | -12.8 ps | r07 |
| top placed WNS | no worse than -50 ps | 0.0 ps | r10 |
| slice utilization of free rows | 54% at placement | 53.5% placed, 58.9% routed (reported only) | r07; r19b, `scripts/check_floorplan.py --stage final` |
| top utilization of free rows | 52% at placement | 63.5% routed (reported only) | r28, `scripts/check_floorplan.py --stage final` |
| global route overflow, slice / top | none | 79 before repair (row-end straps; r17 33) / 100 before repair (r17 85), both left to the detailed router | r18 |
| setup / hold after the clock tree, slice | 0 / 0 | +59.2 / +7.7 ps (flow's view, fitted wire estimate) | r15 |
| setup / hold at the global route, slice | 0 / 0 | +17.2 ps / met (flow's view, global-route parasitics) | r18 |
| setup / hold after the clock tree, top | 0 / 0 | -76.1 / -25.4 ps (flow's view, repair margin 90 ps; `scan_out` now timed in func) | r18 |
| setup / hold at the global route, top | 0 / 0 | +19.6 / -4.0 ps (flow's view, global-route parasitics) | r18 |
| hold buffers inserted after the clock tree, slice / top | | 748 / 47 delay cells (r17: 796 / 403); 163 / 2 more at the global route | r18 |
| setup / hold, routed slice, sign-off | 0 / 0 | +39.2 ps (SS) / +10.1 ps (FF), both modes | r19b, full sign-off run (SIGNOFF PASS), commit `f19f15a` |
| slew, clock slew, port skew, slice | 0.32 ns / 60 ps / 50 ps | worst 0.310 ns (SS) / 54.8 ps (TT) / 39.7 ps (SS) | r19b, full sign-off run, commit `f19f15a` |
| setup / hold, routed top, sign-off | 0 / 0 | +5.9 ps (SS) / +10.2 ps (FF), both modes; output hold +51.0 ps (FF) | r28 on the r19b slice, full sign-off run (SIGNOFF PASS), commit `bec3315` |
| slew, clock slew, port skew, top | 0.32 ns / 60 ps / 50 ps | 0.3196 ns (SS) / 55.3 ps (TT) / 43.5 ps (FF; 43.0 at TT, 42.4 at SS) | r28, full sign-off run, commit `bec3315` |
| flat timing, func setup / hold | 0 / 0 | +5.9 ps (SS) / +6.0 ps (FF, inside `u_slice3`); shift +5.4 ns / +6.0 ps | r28 with the r19b slice, `make flat-timing` on the two sign-off runs, commit `bec3315` |
| detailed-route violations left, slice / top | 0 | none at sign-off's routing check (the router reports 1 at the keep-out's edge with no wire under it) / none (the eco stage's last route ended with 0) | r19b / r28 |
| die outline | | 345.600 x 210.600 um (72,783 um2) | r07 |
| SLVT share of cells, slice / top | at most 28% | 4.9% (r19b) / 4.0% (r28) routed | `scripts/slvt_share` |
| static IR drop, top VDD / VSS | 2.0% | 1.64% / 1.77% (estimate) | r28, full sign-off run, commit `bec3315` |
| IR drop at 1.25 times peak, top plus slice at each slice | 3% | VDD 2.11% to 2.39%, VSS 2.07% to 2.37% (estimate) | r28 top and r19b slice, `make ir-report` |
| static IR drop, slice VDD / VSS | 0.4% | 0.28% / 0.32% (estimate) | r19b, full sign-off run, commit `f19f15a` |
| scan shift, four-state reset, BIST over 28 macros, final netlists | pass | pass, pass, 29 of 29 sessions | r19b slice and r28 top netlists, `make netsim` |
| DRC, LVS, slice | clean | DRC: clean; LVS: clean | r19b, full sign-off run, commit `f19f15a` |
| DRC, LVS, top | clean | DRC: clean; LVS: clean | r28, full sign-off run, commit `bec3315` |

## Closed

- Routed timing at both levels, in both modes, at SS and FF on sign-off's
  extracted wires: slice +39.2 ps setup and +10.1 ps hold (r19b), top
  +5.9 ps and +10.2 ps (r28), and flat across the hierarchy +5.9 ps and
  +6.0 ps (r28).
- Clock quality: clock slew 54.8 ps (slice) and 55.3 ps (top) at TT
  against 60 ps, port registers within 39.7 ps and 43.5 ps of the mean
  against 50 ps.
- Slew and capacitance: no pin over its limit at either level.
- Routes: no violation left by the router at the top (the eco stage's
  last route ended with 0) and none at sign-off's routing check at
  either level; DRC and LVS clean at both levels.
- IR drop: slice 0.28% / 0.32% against 0.4%, top 1.64% / 1.77% against
  2.0%, and the sums at each slice at 1.25 times peak 2.07% to 2.39%
  against 3% (estimates).
- The top is built on the final slice's views (sign-off's levels check),
  and the eco stage is a scripted stage of the flow at pinned thread
  counts.
- Scan shift through every chain, the four-state reset run and BIST over
  all 28 macros on the final netlists; the scan_in proof behind func
  mode's one false path; the floorplan check and the SLVT share.
- Hand-off: `make views`, `make timing`, `make ir-report`, `make
  bump-map` and `make handoff-pictures` build the views and reports of
  the final databases (excerpt in `runs/r28_timing_excerpt.txt`).

## Open

`signoff/pending` holds one row, the top's placed utilization (below).
No sign-off run of either level has been made at the current RTL.
Records are in `runs/`.

- The top from the mended RTL is not laid out to the end. Run r30 rebuilt
  the slice (its netlist, eco figures and views as r19b's) and took the
  top from synthesis toward its detailed route (record r30). The top's
  eco stage, which follows, still carries r28's five passes (commit
  `bec3315`). Their settings name nets and cells of r28's netlist
  (`PGE_ECO_SPLITS`, `PGE_ECO_CLOCK_MOVES`) and a flat-timing shift
  measured on r27, so they are not set for the new route. None of the
  three names is in the new route's netlist (read on run r30's
  `5_3_fillcell.odb`), so the first pass would stop on them. The route
  stage itself ended with 3 violations, M4 wire ends 0.061 um from the
  west edges of `u_slice2` and `u_slice3`, the case that the fourth and
  fifth passes' guards were written for.
- The top's utilization at placement is 56.4% of the free rows (56.2% at
  global placement, run r30) against the specification's 52% within 3
  points. Its cells grew from 4,424.5 um2, when the outline was sized in
  run r07, to 4,821 um2, and the locked die area holds the outline. CI
  checks only the slice's placement, so the top's figure was not read
  before; `make signoff` now checks it (`own-floorplan-placed`) against
  its pending row.
- No release, and the top's signed-off database is not rebuilt by a
  clean `make`. The final databases were built in stages over several
  runs: the top's first two eco passes ran in earlier runs on earlier
  versions of `eco.tcl`, and passes 3 to 5 ran by hand on copies of the
  databases before them (`PGE_ECO_FIRST`, `PGE_ECO_INPUT`), with the
  stage keys then set to the committed scripts and settings. Run r29, a
  clean `make signoff` in a second clone with its own empty `build/`,
  rebuilt the slice byte for byte (final netlist and views) and signed
  it off with `--release` (29 passed). Its top parted from r28's build
  at the detailed placement stage's mirroring step (4,923 instances
  flipped against 4,924, a difference that follows the checkout's path;
  cause not found). Its eco stage's first pass then stopped on a router
  error, DRT-1231, at an unchanged flop's pin (commit `4322ebb` now
  takes that error up by routing the pin's net again), and after the
  fix its route stayed at 164 violations, most along `u_slice1`'s east
  edge on the nets of the pass's split and clock repeaters, with setup
  at -60.4 ps; the second pass's route was at 125 when the run was
  killed (out of memory beside a diagnostic run). Some pass settings
  name nets and cells of r28's lineage (`PGE_ECO_SPLITS`,
  `PGE_ECO_CLOCK_MOVES`) and the fifth pass's flat shift was measured on
  r27, so the five passes are not yet shown to close the top from its
  route stage (record r29).
- Flat timing's port paths. The top's fifth eco pass repairs the port
  paths against the mean clock arrival that flat timing counts from,
  which includes the slices' registers: 12.8 ps later than the top's own
  at SS and 35.6 ps at FF, numbers measured on run r27 and set in
  `flow/pge_top/route.mk`. A top built again would need them measured
  again. The worst flat hold, +6.0 ps at FF, lies inside `u_slice3`.
- The eco stage times the top on the flow's constraints, in which the
  setup path from `scan_in[26]` to `u_slice3/scan_in[2]` reads -10.6 ps;
  func mode's false path (with its proof, `make scan-in-proof`) and shift
  mode's 10 ns period leave it met at sign-off, and the repairs spend
  nothing on it.
- Top hold buffers: since the r19b slice views the slices come early at
  FF against the top, and the tree stage's hold repair inserted 1,708
  buffers (r19: 45).
- Top channel: the distributor sits in the west channel, and about 426
  slice-port bits and the 132-bit pair stream run along it, about as many
  as its horizontal tracks. A 50% channel reserve on M2 and M3 with
  repeaters every 100 um did not converge at the global route (r13).
  The reorder window was not fenced beside its banks: the band there has
  about 4,090 um2 of free rows, of which the crossbar and window need 75%.
- Utilization at the end: slice 58.9% (r19b), top 63.5% (r28). The
  targets of 54% and 52% are starting utilization and are held at
  placement; the floorplan check reports a final database's figure only.
- The RTL does not elaborate in Icarus 13. `rtl/top/pge_slot_valid.sv`
  selects `quarter_valid[bank][quarter]` and `quarter_valid_q[bank][quarter]`
  with the loop variable `bank` on the leading packed dimension, and Icarus
  takes a variable index only on the last dimension of a packed select. No
  simulation of the project needs it, because the testbench runs the RTL in
  Verilator and `scripts/netsim` runs Icarus on netlists only. The
  Matelasse-PGE Integration Notes, section 7, give the limit to users of
  the RTL.
- Surviving mutants. Each changes only something that the interface
  leaves free, so no test at the ports can tell it from the design: the
  coalescer's stall on a hit with every slot open (the pair merges once a
  slot is freed), the crossbar arbiter's grant order (order free), and
  three slice control mutants that reload registers while their valid is
  low (`pay_slot` and `pay_data` of lane 0, the coalescer's decision
  register) or lengthen a BIST session within its 3,000-cycle bound.
  The request credit count (three credits used instead of four) is killed
  by the slice-port testbench `tb/pge_slice_tb.sv`, whose `credits` run
  holds the top's request queue for 300 cycles and requires the slice to
  hold four requests and never five. It is an extra bench of the slice's
  sign-off configuration and does not count at a release, where the
  top-level bench alone catches 28 of 30 and 17 of 20 slice mutants.

## Use

The project needs the machine's `signoff` command (the project's sign-off,
configured in `signoff/`), Yosys with `read_slang`, Verilator, Icarus,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`).
`make model` also needs Debian's `rumur`.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, takes the slice through placement and writes its
views, synthesizes the top, runs `signoff run --early` on both levels, and
holds the placed slice to the floorplan and scan targets, and runs the
project's own checks on their bad inputs (each must fail). Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off bench, mutants and coverage at both levels |
| `make model` | Murphi models of the line-slot protocol (outside CI) |
| `make flow-slice-place`, `make flow-top-place` | each level through detailed placement, under `build/flow/` |
| `make early` | constraint checks of both levels before routing |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |
| `make own-check-cases` | the floorplan check, SLVT share, netlist simulations, flat timing, IR report and scan_in proof on their bad inputs |
| `make flow-LEVEL-STAGE` | a level (`slice`, `top`) through a stage (`synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`) |
| `make signoff` | both levels to GDS, the sign-off command at each level, then `make netsim`, flat timing, the scan_in proof, floorplan check and SLVT share on the final databases (hours, outside CI) |
| `make netsim` | scan shift through every chain, four-state reset and BIST over all 28 macros on the final netlists |
| `make scan-in-proof` | the proof behind func mode's false path from `scan_in`: no register and no output depends on it with `scan_en` at 0, on the final netlists of both levels |
| `make views` | the hand-off views of each level under `build/views/`: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF, SDC of both modes |
| `make timing` | setup and hold of each level, mode and corner on the views, and flat timing across the hierarchy, under `build/timing/` (`scripts/timing_excerpt` prints the short table) |
| `make ir-report`, `make bump-map`, `make handoff-pictures` | static drop at 1.25 times peak from the sign-off runs, the bump map against `doc/bump_map.txt`, and the bump and IR pictures |

Stages redo when the content of their inputs changes. `build/` may be a
link to a cache folder. The synthesized netlists carry the checkout's
absolute path in their source attributes, so a checkout at another path
starts from synthesis. The Matelasse-PGE Integration Notes, section 6,
describe the hand-off views and reports.

## Documents

- `doc/specification.rst`: design, units, floorplan, clocking, power grid
- `doc/interface.rst`: ports, packets, reset, BIST and the slice ports
- `doc/design_review.rst`: findings on the plan and their coverage
- `doc/protocol_models.rst`: the Murphi models and what they settled
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the run table

## RTL freeze

The RTL is frozen at commit `df507d3`. The first full pass (r12) called
for one RTL change, in simulation-only code: every assertion block now
starts after a reset that has been low for three edges, because the
gate-level runs from random starts failed on checks that ran before the
first reset. The final netlists still match the RTL (sign-off's rtl and
equiv checks). A later RTL change needs a reason from a report, a review
or a failing test.

The die outline that the utilization targets give stays as placed: 345.600
x 210.600 um (72,783 um2) at the top, with each slice 149.472 x 100.440 um,
the spine 46.656 um wide and the channel 9.720 um high.

The r12 layouts were built from the RTL before that change (commit
`ce36c15`). Their netlists are the same, but the flow's stage keys hash the
RTL, so `make flow-LEVEL-STAGE` now rebuilds both levels from synthesis.
