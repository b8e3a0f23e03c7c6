# Matelasse-PGE

Matelasse-PGE is the payload gather engine behind the probe stage of a
columnar hash-join unit. It takes matched pairs (build row ID, output
position) at two per cycle, reads each pair's 32-bit payload from a payload
column over one AXI4 read master, and returns the payloads in probe order at
two per cycle. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a
top level, `pge_top`, holding four copies of the hardened slice `pge_slice`
and 28 SRAM macros.

![Routed slice of run r19b: SRAMs along the west and south edges, the keep-out at the north-east corner, cells coloured by unit](doc/images/pge_slice_r19b_routed.png)

The slice `pge_slice` is signed off: its sign-off run on run r19b's final
database ends in **SIGNOFF PASS pge_slice: 29 passed** (setup +39.2 ps at
SS, hold +10.1 ps at FF, IR drop 0.28% / 0.32%, DRC, LVS, routing, slew
and clocks clean). Run r19 changed only its eco stage: the constraints are
read on the extracted wires, two passes of repair and routing, buffers
that drive a slew miss sized on the extracted wires, and the tracks
beside the macros' edges guarded in the eco stage's route.

The top `pge_top` is not signed off. Run r24 took r20's routed database
through the eco stage again: the output stage's two clock branch buffers
moved to their leaves with their clock wires routed on M5 to M7, a gate
sized for slew, and delay cells taken out where hold no longer needs
them. In functional mode the setup paths from `scan_in` are now false,
with a proof on the final netlists (`scripts/scan_in_proof`). Its sign-off
run ends in **SIGNOFF OPEN pge_top: 27 passed; open: routing, slack**
(commit `e592836`, signoff configuration as committed here): port skew (43.5 ps at FF), clock slew
(55.3 ps), slew, capacitance, hold (+10.1 ps at FF), LVS, DRC and IR
(1.64% / 1.77%) pass, while setup misses by 5.0 ps on 4 endpoints
(`payload_ready` into the output stage through a delay cell, and
`axi_arready` into the read merge) and 2 spacing markers stand where a
wire ends 0.061 um from a slice's edge. Flat timing misses on the top's
port paths (-17.7 ps setup, -3.4 ps hold at `scan_out[33]`), since it
counts the slices' registers into the mean clock arrival that the port
budgets start from. `signoff/pending` holds these rows. Run r26, whose
eco settings this repository holds, added a third pass on r24's database
that made nine delay cells smaller: the `payload_ready` path met, other
port paths moved into the miss, and its sign-off run ends in
**SIGNOFF OPEN pge_top: 27 passed; open: routing, slack** (setup -4.0 ps on 10 endpoints,
everything else as r24), after the slice's own run passed again on its
GDS, which had been written again from its unchanged routed database.
The RTL is frozen (see below).

![Routed top of run r24: four slices in the corners, the spine and channel with the reorder window's banks, the distributor and the output stage in the gaps between the slices, cells coloured by unit](doc/images/pge_top_r24_routed.png)

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`).
Every timing and power figure rests on the SRAMs' typical-only views and is
an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, payloads per cycle | at least 1.96 | 1.9684 | sign-off bench, `+test=workload +seed=1`, commit `0370882` |
| uneven split (30% to one slice) | printed | 1.831 | same bench, `+test=uneven` (r02) |
| testbench runs | all pass | 12 of 12, both levels | `make bench`, commit `e32f4c5` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | slice 28 / 17 (29 / 17 with the slice testbench), top 28 / 19 | `make bench`, commit `e32f4c5`; slice testbench: sign-off mutant run of commit `62bed6a` |
| line and branch coverage | 90% | slice 99.5% / 99.6%, top 99.8% / 99.8% | `make bench`, commit `e32f4c5` |
| slice cells (flow synthesis) | at most 48,000 | 33,143 at `WAIT_DEPTH` 96 | r07 |
| top flops in eight chains of 800 | at most 6,400 | 6,343 (chains of 792 and 793) | r10 |
| slice placed WNS, slow corner, ideal clocks | no worse than -50 ps | -12.8 ps | r07 |
| top placed WNS | no worse than -50 ps | 0.0 ps | r10 |
| slice utilization of free rows | 54% at placement | 53.5% placed, 58.9% routed (reported only) | r07; r19b, `scripts/check_floorplan.py --stage final` |
| top utilization of free rows | 52% at placement | 63.5% routed (reported only) | r24, `scripts/check_floorplan.py --stage final` |
| global route overflow, slice / top | none | 79 before repair (row-end straps; r17 33) / 100 before repair (r17 85), both left to the detailed router | r18 |
| setup / hold after the clock tree, slice | 0 / 0 | +59.2 / +7.7 ps (flow's view, fitted wire estimate) | r15 |
| setup / hold at the global route, slice | 0 / 0 | +17.2 ps / met (flow's view, global-route parasitics) | r18 |
| setup / hold after the clock tree, top | 0 / 0 | -76.1 / -25.4 ps (flow's view, repair margin 90 ps; `scan_out` now timed in func) | r18 |
| setup / hold at the global route, top | 0 / 0 | +19.6 / -4.0 ps (flow's view, global-route parasitics) | r18 |
| hold buffers inserted after the clock tree, slice / top | | 748 / 47 delay cells (r17: 796 / 403); 163 / 2 more at the global route | r18 |
| setup / hold, routed slice, sign-off | 0 / 0 | +39.2 ps (SS) / +10.1 ps (FF), both modes | r19b, full sign-off run (SIGNOFF PASS), commit `f19f15a` |
| slew, clock slew, port skew, slice | 0.32 ns / 60 ps / 50 ps | worst 0.310 ns (SS) / 54.8 ps (TT) / 39.7 ps (SS) | r19b, full sign-off run, commit `f19f15a` |
| setup / hold, routed top, sign-off | 0 / 0 | -4.0 ps (SS, 10 endpoints, TNS -20.0 ps; `axi_arready` into `u_read_merge/address_line_q[4]`; r24: -5.0 ps on 4) / +10.1 ps (FF) | r26 on the r19b slice, full sign-off run, commit `eecb33b` |
| slew, clock slew, port skew, top | 0.32 ns / 60 ps / 50 ps | 0.3196 ns (SS, met) / 55.3 ps (TT) / 43.5 ps (FF; 43.0 at TT, 42.4 at SS) | r24, full sign-off run, commit `e592836` |
| flat timing, func setup / hold | 0 / 0 | -17.7 ps (SS, `payload_ready`) / -3.4 ps (FF, `scan_out[33]`); shift met | r24 with the r19b slice, `scripts/flat_timing` on the two sign-off runs |
| detailed-route violations left, slice / top | 0 | none at sign-off's routing check (the router reports 1 at the keep-out's edge with no wire under it) / 2 after the eco stage's route, the same 2 spacing markers at sign-off | r19b / r24 |
| die outline | | 345.600 x 210.600 um (72,783 um2) | r07 |
| SLVT share of cells, slice / top | at most 28% | 4.9% (r19b) / 4.0% (r24) routed | `scripts/slvt_share` |
| static IR drop, top VDD / VSS | 2.0% | 1.64% / 1.77% (estimate) | r24, full sign-off run, commit `e592836` |
| IR drop at 1.25 times peak, top plus slice at each slice | 3% | VDD 2.11% to 2.39%, VSS 2.07% to 2.37% (estimate) | r24 top and r19b slice, `make ir-report` |
| static IR drop, slice VDD / VSS | 0.4% | 0.28% / 0.32% (estimate) | r19b, full sign-off run, commit `f19f15a` |
| scan shift, four-state reset, BIST over 28 macros, final netlists | pass | pass, pass, 29 of 29 sessions | r19b slice and r24 top netlists, `make netsim` |
| DRC, LVS, slice | clean | DRC: clean; LVS: clean | r19b, full sign-off run, commit `f19f15a` |
| DRC, LVS, top | clean | DRC: clean; LVS: clean | r24, full sign-off run, commit `e592836` |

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

Stages redo when the content of their inputs changes. `build/` may be a
link to a cache folder.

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

## Open

Every miss of the top's sign-off run (r26) stands in `signoff/pending`
with its figure and cause; the slice has none. Records are in `runs/`.

- Top setup: 10 endpoints of up to 4.0 ps at SS (r26), port paths from
  `axi_arready` into the read merge and from `payload_ready` into the
  output stage. In r24 the worst, `payload_ready` into
  `u_output_stage/payload_data[48]` (-5.0 ps of 4 endpoints), ran through
  an HB4xp67 delay cell of 155 ps at SS that the hold repair put in while
  the output stage's clock came late. r26's third eco pass made nine such
  cells HB1xp67 where 10 ps of hold stayed, which met that path, but its
  route moved other port paths into the miss. A third pass that took
  delay cells out at a 5 ps margin (run r25) took none out.
- Top route: 2 spacing markers where a wire ends 0.061 um from a slice's
  obstruction. The router spaces wires from an obstruction by the
  minimum, 0.024 um on M4, while sign-off holds the obstruction to its
  wide-metal spacing of 0.072 um. Three attempts: M5 guards along the
  slices' edges (trial r21b) pushed a net onto a VDD pin; guard boxes at
  r21's four markers (r22) blocked `u_slice2`'s pins; r24 set none, and 2
  of r21's 4 remain (`u_scatter_crossbar/net14073` on M4 at `u_slice2`,
  `net10288` on M6 at `u_slice3`).
- Flat timing: -17.7 ps setup on `payload_ready` and -3.4 ps hold at
  `scan_out[33]`, where the top's own sign-off reads -5.0 ps and met.
  Flat timing counts the slices' registers into the mean clock arrival
  that the port budgets start from, about 13 ps later at SS than the
  top's own mean, so every port path in flat timing is that much
  tighter on input setup and output hold. The `scan_in` paths into the
  slices, -52.4 ps on r21, are false in functional mode: with `scan_en`
  at 0 no register and no output depends on `scan_in`, which
  `scripts/scan_in_proof` shows on the final netlists (`make
  scan-in-proof`, pass on r24), and hold from them stays checked.
- Top port skew is met since r24 (43.5 ps at FF): the output stage's two
  branch buffers moved to their leaves, their new 100 um clock wires on
  M6. Run r22 made the same move with the level's clock layers, the
  global route put those wires on M4, and the port registers stayed 54 ps
  late at FF; run r23 put every net of the structure pass on M6 and M7,
  and its detailed route stopped on nets that it could not reach.
- Top hold buffers: since the r19b slice views the slices come early at
  FF against the top, and the tree stage's hold repair inserted 1,708
  buffers (r19: 45).
- Top channel: the distributor sits in the west channel, and about 426
  slice-port bits and the 132-bit pair stream run along it, about as many
  as its horizontal tracks. A 50% channel reserve on M2 and M3 with
  repeaters every 100 um did not converge at the global route (r13).
  The reorder window was not fenced beside its banks: the band there has
  about 4,090 um2 of free rows, of which the crossbar and window need 75%.
- Utilization at the end: slice 58.9% (r19b), top 63.5% (r24). The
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
  leaves free, so no test at the ports can tell it from the design:
  the reset synchronizer's first stage stuck at 1 (`pair_ready` and
  `axi_rready` rise at the fourth edge after the release instead of the
  fifth, and the interface holds them low only to the third), the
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
