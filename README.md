# Matelasse-PGE

Matelasse-PGE is the payload gather engine behind the probe stage of a
columnar hash-join unit. It takes matched pairs (build row ID, output
position) at two per cycle, reads each pair's 32-bit payload from a payload
column over one AXI4 read master, and returns the payloads in probe order at
two per cycle. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a
top level, `pge_top`, holding four copies of the hardened slice `pge_slice`
and 28 SRAM macros.

![Routed slice of run r18c: SRAMs along the west and south edges, the keep-out at the north-east corner, cells coloured by unit](doc/images/pge_slice_r18c_routed.png)

The design is not signed off. Run r18 rebuilt the slice with strap pairs
at the row ends beside its macros and at its east edge, the keep-out's
own edge for the detailed router, chains that end on the flop nearest
their `scan_out` pin, and an eco stage that repairs on the routed wires,
sizes clock drivers and moves late port registers to an earlier leaf. Its
sign-off run (r18c) passes 21 checks: setup, hold, clock slew, port skew,
IR drop (VDD 0.28%, VSS 0.33% against 0.4%), DRC and LVS are met. It fails
on 2 slew misses (0.378 ns against 0.32 ns at SS) and 2 route markers at
bucket SRAM 3's north-east corner. The top
was rebuilt in r18 on the r18 slice's views: its detailed route, now run
to iteration 30, and the eco stage left 1 violation (r17: 106), and its
sign-off run passes 22 checks, DRC, LVS and IR among them. It fails on
setup (-6.6 ps on one endpoint, -13.7 ps on one `scan_out` output, r17
-116.6 ps), hold (-7.5 ps at FF on 36 endpoints from `payload_ready`),
port skew (51.4 ps at SS against 50), one slew miss, that route marker,
and the slice's sign-off. The slice's figures are recorded from r18c; the
top's rows in `signoff/pending` are r18's. The RTL is frozen (see below).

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
| slice utilization of free rows | 54% at placement | 53.5% placed, 58.9% routed (reported only) | r07; r18, `scripts/check_floorplan.py --stage final`, commit `c3eeb0b` |
| top utilization of free rows | 52% at placement | 63.0% routed (reported only) | r18, `scripts/check_floorplan.py --stage final` |
| global route overflow, slice / top | none | 79 before repair (row-end straps; r17 33) / 100 before repair (r17 85), both left to the detailed router | r18 |
| setup / hold after the clock tree, slice | 0 / 0 | +59.2 / +7.7 ps (flow's view, fitted wire estimate) | r15 |
| setup / hold at the global route, slice | 0 / 0 | +17.2 ps / met (flow's view, global-route parasitics) | r18 |
| setup / hold after the clock tree, top | 0 / 0 | -76.1 / -25.4 ps (flow's view, repair margin 90 ps; `scan_out` now timed in func) | r18 |
| setup / hold at the global route, top | 0 / 0 | +19.6 / -4.0 ps (flow's view, global-route parasitics) | r18 |
| hold buffers inserted after the clock tree, slice / top | | 748 / 47 delay cells (r17: 796 / 403); 163 / 2 more at the global route | r18 |
| setup / hold, routed slice, sign-off | 0 / 0 | +36.9 ps (SS) / +9.6 ps (FF), both modes | r18c, full sign-off run, commit `5243d4b` |
| slew, clock slew, port skew, slice | 0.32 ns / 60 ps / 50 ps | 2 pins at 0.378 and 0.345 ns (SS) / met / met | r18c, full sign-off run, commit `5243d4b` |
| setup / hold, routed top, sign-off | 0 / 0 | -6.6 ps (SS, 1 endpoint; output `scan_out[29]` -13.7 ps, r17 -116.6) / -7.5 ps (FF, 36 endpoints from `payload_ready`) | r18 on the r18 slice's views, full sign-off run, commit `5243d4b` |
| detailed-route violations left, slice / top | 0 | 2 after the eco stage's route (bucket SRAM 3's corner; none at the keep-out, r17 19) / 1 after the route stage to iteration 30 and the eco stage's route (an M6 spacing at a slice's edge; r17 106) | r18c / r18 |
| die outline | | 345.600 x 210.600 um (72,783 um2) | r07 |
| SLVT share of cells, slice / top | at most 28% | 4.9% / 4.6% routed | r18, `scripts/slvt_share` |
| static IR drop, top VDD / VSS | 2.0% | 1.67% / 1.57% (estimate) | r18, full sign-off run, commit `5243d4b` |
| static IR drop, slice VDD / VSS | 0.4% | 0.28% / 0.33% (estimate) | r18c, full sign-off run, commit `5243d4b` |
| scan shift, four-state reset, BIST over 28 macros, final netlists | pass | pass, pass, 29 of 29 sessions | r18 netlists of both levels, `make netsim` |
| DRC, LVS, slice | clean | DRC: clean; LVS: clean | r18c, full sign-off run, commit `5243d4b` |
| DRC, LVS, top | clean | DRC: clean (154 of 770 windows); LVS: clean | r18, full sign-off run, commit `5243d4b` |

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
| `make own-check-cases` | the floorplan check, SLVT share, netlist simulations and flat timing on their bad inputs |
| `make flow-LEVEL-STAGE` | a level (`slice`, `top`) through a stage (`synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`) |
| `make signoff` | both levels to GDS, the sign-off command at each level, then `make netsim`, flat timing, floorplan check and SLVT share on the final databases (hours, outside CI) |
| `make netsim` | scan shift through every chain, four-state reset and BIST over all 28 macros on the final netlists |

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

Every miss of the sign-off runs and of the project's own checks on the
routed databases stands in `signoff/pending` with its figure and cause
(slice rows from run r18c, top rows from run r18). Records are in
`runs/`.

- Slice slew: 2 pins over 0.32 ns at SS and TT after the eco stage
  (r18c), on long nets that its repair estimates from placement. Next: a
  second repair round on the extracted wires inside the eco stage.
- Slice route: 2 markers at bucket SRAM 3's north-east corner, where the
  `bucket_rdata` wires of its east-edge pins turn round the macro; the
  route stage left 1 there and the eco stage's route, which routed those
  nets again, 2. The keep-out's edge routes clean since the detailed
  router gets the keep-out's own edge (r18).
- Slice record: `runs/signoff.csv` holds r18c's figures, written by a
  sign-off run of r18c with `--record`; no run has compared them since.
- Top (r18, on the r18 slice's views): setup -6.6 ps where
  `fetch_row_q` meets `quarter_valid_q` in `u_slot_valid`, and -13.7 ps on
  `scan_out[29]` in mode func; hold -7.5 ps at FF from `payload_ready`
  into the output stage's `payload_data` registers, clocked 23 to 39 ps
  after the mean; port registers up to 51.4 ps from the mean at SS (22 of
  776); `slice_clock_root/A` at 0.357 ns of slew; one M6 spacing marker
  at `u_slice3`'s edge. Flat timing reads -77.4 ps in mode func from the
  top's `scan_in` ports into the slices' first scan flops' SI pins through
  their shift-mode hold buffers, which neither level's own run reports.
- The top on the final slice: the r18c slice differs from r18's in its
  eco stage only, but the top must be built on r18c's views before the
  macros check can pass.
- Top channel: the distributor sits in the west channel, and about 426
  slice-port bits and the 132-bit pair stream run along it, about as many
  as its horizontal tracks. A 50% channel reserve on M2 and M3 with
  repeaters every 100 um did not converge at the global route (r13).
  The reorder window was not fenced beside its banks: the band there has
  about 4,090 um2 of free rows, of which the crossbar and window need 75%.
- Utilization at the end: slice 58.9% (r18), top 62.8% (r17). The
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
