# Matelasse-PGE

Matelasse-PGE is the payload gather engine behind the probe stage of a
columnar hash-join unit. It takes matched pairs (build row ID, output
position) at two per cycle, reads each pair's 32-bit payload from a payload
column over one AXI4 read master, and returns the payloads in probe order at
two per cycle. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a
top level, `pge_top`, holding four copies of the hardened slice `pge_slice`
and 28 SRAM macros.

![Routed top of run r32 (eco stage and touch-up version 5; SIGNOFF PASS, flat timing fails): four slices in the corners, the spine and channel with the reorder window's banks, the distributor and the output stage in the gaps between the slices, cells coloured by unit](doc/images/pge_top_r32_routed.png)

**Matelasse-PGE is not signed off.** The layouts of the current RTL
(slice run r31, top run r32) pass the sign-off command at both levels
(**SIGNOFF PASS pge_slice: 29 passed**, **SIGNOFF PASS pge_top: 30
passed**), but the project's own flat timing across the hierarchy fails
on them: hold -14.8 ps at SS in func mode, from `scan_in[35]` into a scan
flop's SI pin (listed in `signoff/pending`). No `make signoff` from a
clean checkout has ended at this RTL.

The current RTL holds the two mends of run r30 (commits `f6eec19` and
`d5aa7be`): the four handshake outputs stop at the first rising edge of a
reset, and the read merge grants the slice with the most work left first
and keeps at most 56 bursts in flight, which lifts the worst sustained
stream from 1.9461 to 1.9875 payloads per cycle.

The flat miss came from the top's eco passes, which repaired the port
paths against flat timing's mean clock arrival with the FF offset for the
inputs' minimum delays at SS too. The passes now take each corner's own
offset (`flow/scripts/eco_flat_shift.tcl`, commit `31669b7`); no layout
with it has been signed off yet. Run r33 is the `make signoff` from a
clean checkout that carries it (record `runs/r33_flat_corners_clean_run.rst`).

The top of the RTL before the mends signed off in run r28 (commit
`bec3315`); its eco settings are kept in `flow/pge_top/route_r28_eco.mk`,
which no build reads, and run at that commit.

Every timing and power figure rests on the SRAMs' typical-only views and
is an estimate. No release has been made.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`).
The rows from the testbench through top flops are of the current RTL. Of
the layout rows, those of runs r31 and r32 are of the current RTL; the
slice's RTL is unchanged since r19b, and run r31 signed its rebuilt
database off with r19b's figures. Rows that name r28 or earlier for the top are of the
RTL before the mends and were not measured again.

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
| top utilization of free rows | 52% at placement | 56.4% placed (listed in `signoff/pending`); 65.3% routed (reported only) | r30, `make own-floorplan-placed`; r32, `make own-floorplan-final` |
| global route overflow, slice / top | none | 79 before repair (row-end straps; r17 33) / 100 before repair (r17 85), both left to the detailed router | r18 |
| setup / hold after the clock tree, slice | 0 / 0 | +59.2 / +7.7 ps (flow's view, fitted wire estimate) | r15 |
| setup / hold at the global route, slice | 0 / 0 | +17.2 ps / met (flow's view, global-route parasitics) | r18 |
| setup / hold after the clock tree, top | 0 / 0 | -76.1 / -25.4 ps (flow's view, repair margin 90 ps; `scan_out` now timed in func) | r18 |
| setup / hold at the global route, top | 0 / 0 | +19.6 / -4.0 ps (flow's view, global-route parasitics) | r18 |
| hold buffers inserted after the clock tree, slice / top | | 748 / 47 delay cells (r17: 796 / 403); 163 / 2 more at the global route | r18 |
| setup / hold, routed slice, sign-off | 0 / 0 | +39.2 ps (SS) / +10.1 ps (FF), both modes | r19b, full sign-off run (SIGNOFF PASS), commit `f19f15a`; the same in r31 (SIGNOFF PASS), commit `c829fe9` |
| slew, clock slew, port skew, slice | 0.32 ns / 60 ps / 50 ps | worst 0.310 ns (SS) / 54.8 ps (TT) / 39.7 ps (SS) | r19b, full sign-off run, commit `f19f15a` |
| setup / hold, routed top, sign-off | 0 / 0 | +5.5 ps (SS) / +9.8 ps (SS; +9.9 ps at FF), both modes | r32 on the r31 slice, eco and touch-up version 5, full sign-off run (SIGNOFF PASS), commit `5222d3b` |
| slew, clock slew, port skew, top | 0.32 ns / 60 ps / 50 ps | 0.3191 ns (SS) / 28.8 ps (TT) / 49.8 ps | r32, same run |
| flat timing, func setup / hold | 0 / 0 | +8.8 ps (SS) / **-14.8 ps** (SS, `scan_in[35]` into a scan flop's SI pin; +3.8 ps at FF) | r32 top and r31 slice, `make flat-timing` on the two sign-off runs (FAIL), and `make timing` on the views (same figures) |
| detailed-route violations left, slice / top | 0 | none at sign-off's routing check (the router reports 1 at the keep-out's edge with no wire under it) / 0 | r19b, r31 / r32 |
| die outline | | 345.600 x 210.600 um (72,783 um2) | r07 |
| SLVT share of cells, slice / top | at most 28% | 4.9% (r31) / 4.5% (r32) routed | `make own-slvt-final` |
| static IR drop, top VDD / VSS | 2.0% | 1.67% / 1.61% (estimate) | r32, same run |
| IR drop at 1.25 times peak, top plus slice at each slice | 3% | VDD 2.07% to 2.35%, VSS 2.03% to 2.33% (estimate) | r32 top and r31 slice, `make ir-report` |
| static IR drop, slice VDD / VSS | 0.4% | 0.28% / 0.32% (estimate) | r19b, full sign-off run, commit `f19f15a` |
| scan shift, four-state reset, BIST over 28 macros, final netlists | pass | pass, pass, 29 of 29 sessions | r31 slice and r32 top netlists, `make netsim` |
| DRC, LVS, slice | clean | DRC: clean; LVS: clean | r19b, full sign-off run, commit `f19f15a` |
| DRC, LVS, top | clean | DRC: clean; LVS: clean | r32, same run |

## Closed

On the layouts of the current RTL (slice run r31, top run r32):

- The slice: **SIGNOFF PASS**, 29 passed (setup +39.2 ps at SS, hold
  +10.1 ps at FF, both modes; clock slew 54.8 ps at TT, port registers
  within 39.7 ps of the mean; DRC and LVS clean; IR drop 0.28% / 0.32%,
  estimates).
- The top: **SIGNOFF PASS**, 30 passed, on the eco and touch-up stages of
  commit `5222d3b`: setup +5.5 ps at SS and hold +9.8 ps at SS (+9.9 ps
  at FF), recovery and removal met, both modes (slack, 45 of 45); no
  slew, capacitance or fanout miss; clock slew 28.8 ps at TT, port
  registers within 49.8 ps of the mean against 50 ps (clocks, 10 of 10);
  no routing marker; DRC and LVS clean; static IR drop 1.67% / 1.61%
  (estimate); equivalence, gate-level runs, bench, mutants, coverage,
  crossings, constraints, power, levels, goals and record pass.
- `make netsim` passes (scan shift at both levels, the four-state reset
  run, BIST in 29 of 29 sessions), the scan_in proof passes, the SLVT
  share is 4.9% / 4.5%, and the IR sums at each slice at 1.25 times peak
  are 2.03% to 2.35% against 3% (estimate). The hand-off views and
  reports of those layouts are described in the Integration Notes
  (`runs/r32_timing_excerpt.txt`).

In the flow:

- The top is built on the final slice's views (sign-off's levels check),
  and its eco and touch-up stages are scripted stages at pinned thread
  counts.
- The eco stage runs one session at a time: a pass in a session of its
  own is started by the stage's recipe once the pass before has ended,
  and a stopped stage goes on from the pass that it was in (record r33).

## Open

`signoff/pending` holds two rows: flat timing's hold miss and the top's
placed utilization (below). Records are in `runs/`.

- Flat timing fails on one hold path of the r31 slice and r32 top: func
  mode at SS, `scan_in[35]` into the SI pin of
  `u_reorder_window/u_slot_valid/g_bank[1].g_group[7].g_entry[6].bit_q`,
  -14.8 ps (`make flat-timing`, run r32; every other flat figure is met:
  setup +8.8 ps at SS, hold +3.8 ps at FF, shift +28.2 / +7.6 ps). The
  eco passes now count the port budgets from flat timing's mean with each
  corner's own offset; on r32's database before its touch-up this
  reads the path at -15.7 ps at SS, where flat timing reads -14.8 ps, and
  a trial touch-up with it met hold on the flow's constraints with that
  shift (+1.7 ps, record r33). No layout built with it has been signed
  off.
- No `make signoff` from a clean checkout has ended at the current RTL.
  Run r33 started one (state in its record). Two steps of the top of run
  r31 were done by hand (its eco stage's end was marked after the
  out-of-memory killer took the first session, and its route ran in run
  r30's build folder).
- The flat offsets (`PGE_ECO_FLAT_SHIFT_P<pass>` in
  `flow/pge_top/route.mk`: 28.7 ps at SS and 9.1 ps at FF before the
  top's mean) were measured in flat sessions on run r31's database after
  its first eco pass. They are set, not derived in the flow, so a top
  whose clock tree changes needs them measured again; flat timing is the
  check.
- The top's utilization at placement is 56.4% of the free rows (56.2% at
  global placement, run r30) against the specification's 52% within 3
  points. Its cells grew from 4,424.5 um2, when the outline was sized in
  run r07, to 4,821 um2, and the locked die area holds the outline.
  `make signoff` checks it (`own-floorplan-placed`) against its pending
  row.
- The eco stage's setup repair stopped on RSZ-0074 at
  `u_output_stage/net15186` in every pass from the third (run r31), and
  its hold repair put delay cells back on the `payload_ready` paths that
  the pass before had made smaller; the touch-up stage makes the cells on
  paths under 3 ps of setup smaller and repairs hold only where it is
  missed.
- The eco stage times the top on the flow's constraints, in which the
  setup path from `scan_in[26]` to `u_slice3/scan_in[2]` reads -68.0 ps
  on core_clk (run r31); func mode's false path (with its proof, `make
  scan-in-proof`) and shift mode's 10 ns period leave it met at sign-off,
  and the repairs spend nothing on it.
- Top hold buffers: the slices come early at FF against the top, and the
  tree stage's hold repair inserted 1,666 buffers in r30.
- Top channel: the distributor sits in the west channel, and about 426
  slice-port bits and the 132-bit pair stream run along it, about as many
  as its horizontal tracks. A 50% channel reserve on M2 and M3 with
  repeaters every 100 um did not converge at the global route (r13).
  The reorder window was not fenced beside its banks: the band there has
  about 4,090 um2 of free rows, of which the crossbar and window need 75%.
- Utilization at the end: slice 58.9% (r31), top 65.3% (r32). The
  targets of 54% and 52% are starting utilization and are held at
  placement; the floorplan check reports a final database's figure only.
- The port gates fall asynchronously at a reset (design review R25): a
  neighbour that is not reset with `rst_n` may sample them in its capture
  window; the Matelasse-PGE Integration Notes, section 4, ask for
  `rst_n` from a register on the clock.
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
| `make flow-LEVEL-STAGE` | a level (`slice`, `top`) through a stage (`synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`; the top also `touchup`, between `eco` and `final`) |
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

The RTL was frozen at commit `df507d3`, and changed since only by the two
mends of run r30 (commits `f6eec19` and `d5aa7be`), each with a bench run
that fails before it. The first full pass (r12) called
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
