# Matelasse-PGE

Matelasse-PGE is the payload gather engine behind the probe stage of a
columnar hash-join unit. It takes matched pairs (build row ID, output
position) at two per cycle, reads each pair's 32-bit payload from a payload
column over one AXI4 read master, and returns the payloads in probe order at
two per cycle. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a
top level, `pge_top`, holding four copies of the hardened slice `pge_slice`
and 28 SRAM macros.

![Routed slice of run r17: SRAMs along the west and south edges, the keep-out at the north-east corner, cells coloured by unit](doc/images/pge_slice_r17_routed.png)

The design is not signed off. Both levels were taken to GDS and through a
full run of the sign-off command in r12, which lists every class of miss in
`signoff/pending`. Run r17 found why the slice's sign-off deck and routing
check read thousands of markers on a route with a handful of router
violations: the eco stage extracted the routed wires and then saved the
database, and the extraction had dropped all of the router's patches (64,900
on r15's slice). With the extraction in a session of its own, the slice's
DRC passes and its routing check and LVS read only the route violations at
the keep-out's edge. The slice's north margin, which faces the top's
channel, is now kept clear of routes, so its abstract no longer covers it.
The r17 slice (full sign-off run) passed 21 checks and failed slack (-10.1
ps setup at SS, 2 endpoints), electrical (33 slew misses), clocks (one clock
pin at 84.5 ps of slew at TT), IR (VDD 0.431%, VSS 0.409% against 0.4%),
routing and LVS (19 route violations, 3 of them shorts, all at the
keep-out's edge) and record. Hold is met at every corner. The top was built
on those final slice views for the first time in r17: its global route left
85 overflow (3,841 on r15's routed views), its detailed route stopped after
iteration 6 for run time and the eco stage's repair and route of the whole
block took it to 106 violations, most where the channel meets the spine. Its
sign-off run reads setup -6.5 ps on one endpoint, -116.6 ps on the
`scan_out[14]` output, hold -10.7 ps on 11 endpoints at FF, 3 slew misses,
port skew 58.6 ps at FF against 50, and 14 LVS shorts; its IR drop now
passes (r12: VSS 2.03%). The RTL is frozen (see below).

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
| slice utilization of free rows | 54% | 53.5% placed, 58.7% routed | r07; r17, `scripts/check_floorplan.py --stage final`, commit `8c78163` |
| top utilization of free rows | 52% | 62.8% routed | r17, same check, commit `033985b` |
| global route overflow, slice / top | none | 33 before repair, left to the detailed router (north margin blocked) / 85 before repair (on the r17 slice's final views) | r17 |
| setup / hold after the clock tree, slice | 0 / 0 | +59.2 / +7.7 ps (flow's view, fitted wire estimate) | r15 |
| setup / hold at the global route, slice | 0 / 0 | +18.3 / +9.6 ps (flow's view, global-route parasitics) | r17 |
| setup / hold after the clock tree, top | 0 / 0 | -52.6 / -17.1 ps (flow's view, repair margin 90 ps) | r17 |
| hold buffers inserted after the clock tree, slice / top | | 796 / 403 delay cells (r15's trial top: 1,986); 279 / 143 more at the global route | r15 (slice tree) and r17 |
| setup / hold, routed slice, sign-off | 0 / 0 | -10.1 ps (SS, 2 endpoints; every output met) / +5.6 ps (FF) | r17, full sign-off run, commit `8c78163` |
| setup / hold, routed top, sign-off | 0 / 0 | -6.5 ps (SS, 1 endpoint; output `scan_out[14]` -116.6 ps) / -10.7 ps (FF, 11 endpoints) | r17, full sign-off run, commit `033985b` |
| detailed-route violations left, slice / top | 0 | 19 after iteration 34 (all at the keep-out's edge) / 106 after iteration 6 and the eco stage's route of the whole block | r17 |
| die outline | | 345.600 x 210.600 um (72,783 um2) | r07 |
| SLVT share of cells, slice / top | at most 28% | 4.2% / 3.3% routed (r17) | `scripts/slvt_share` |
| static IR drop, top VDD / VSS | 2.0% | 1.31% / 1.25% (estimate) | r17, full sign-off run, commit `033985b` |
| static IR drop, slice VDD / VSS | 0.4% | 0.431% / 0.409% (estimate) | r17, full sign-off run |
| scan shift, four-state reset, BIST over 28 macros, final netlists | pass | pass, pass, 29 of 29 sessions | r17, `make netsim`, commit `033985b` |
| DRC, LVS, slice | clean | DRC: clean (every rule of the deck, 36 of 165 windows); LVS: 3 shorts of the keep-out edge's route violations, no open | r17, full sign-off run, commit `8c78163` |
| DRC, LVS, top | clean | DRC: 22 markers of the route violations (154 of 770 windows); LVS: 14 shorts, no open | r17, full sign-off run, commit `033985b` |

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
(slice rows from run r17, top rows from run r12 until its r17 route is
signed off). Records are in `runs/`.

- Slice keep-out edge. The 19 violations of r17's detailed route (r15:
  5) lie at the keep-out's south-west corner and edges, where wires come
  down from M5 just inside its M1-M4 obstruction: the global router puts
  guides on M2 to M4 in the obstruction's first cell column and row.
  Widening the obstruction by one cell for the global route alone did
  not keep the guides out and raised the overflow (trials in r17). Three
  of the violations are shorts (LVS), and two nets have wires in the
  keep-out (floorplan check). Not yet tried: an obstruction for the
  detailed route at the keep-out's own edge, 0.34 um inside the global
  route's.
- Slice timing on the routed wires (r17): setup -10.1 ps on 2 endpoints,
  33 slew misses at SS on long wires, one clock pin at 84.5 ps of slew
  at TT (limit 60). Hold is met. The eco stage reports only: its repair
  with a route of the whole block met every internal path on r15's
  slice but left 13 route violations after four iterations (trial in
  r17), and a slice changed after its views were written would have
  rebuilt the top.
- Slice IR drop: VDD 0.431% at the east edge, where its rails run 4.3 um
  past the last core M5 strap, and VSS 0.409% (r17). Moving the straps
  0.2 um west (trial r16) fixed the edge but read VDD 0.440% and VSS
  0.665% elsewhere, and was not taken.
- Top route (r17, on the r17 slice's final views): the detailed route
  stopped after iteration 6 for run time with 214 violations, and the
  eco stage's repair and route of the whole block left 106, most where
  the channel meets the spine against the slices' corners and at the
  channel's west end; 14 of them are LVS shorts.
- Top timing (r17): setup -6.5 ps on one endpoint; the `scan_out`
  outputs in mode func (the slices' last scan flops to the top's ports)
  miss by up to 116.6 ps; hold -10.7 ps on 11 endpoints where gated
  `u_slot_valid` registers launch into `quarter_valid_q` on the free
  tree, 115 ps apart on the routed wires although the gate balancing
  (r17) brought each gate's mean within 22 ps of the free tree's on the
  placement estimate. Port registers lie up to 58.6 ps from the mean at
  FF (limit 50). Flat timing across the hierarchy agrees (setup -104.7
  ps on the same outputs, hold -10.7 ps).
- Top IR drop: both rails pass on r17's route, VDD 1.31% and VSS 1.25%
  (r12: VSS 2.03%).
- Top channel: the distributor sits in the west channel, and about 426
  slice-port bits and the 132-bit pair stream run along it, about as many
  as its horizontal tracks. A 50% channel reserve on M2 and M3 with
  repeaters every 100 um did not converge at the global route (r13).
  The reorder window was not fenced beside its banks: the band there has
  about 4,090 um2 of free rows, of which the crossbar and window need 75%.
- Utilization at the end: slice 58.7%, top 62.8% (r17; targets 54% and
  52% at placement).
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
