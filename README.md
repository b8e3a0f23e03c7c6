# Matelasse-PGE

Matelasse-PGE is the payload gather engine behind the probe stage of a
columnar hash-join unit. It takes matched pairs (build row ID, output
position) at two per cycle, reads each pair's 32-bit payload from a payload
column over one AXI4 read master, and returns the payloads in probe order at
two per cycle. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a
top level, `pge_top`, holding four copies of the hardened slice `pge_slice`
and 28 SRAM macros.

![Placed top of run r10: slices at the corners, bank columns split by the channel, cells coloured by unit](doc/images/pge_top_placed.png)

The design is not signed off. The RTL and its testbench pass at both levels,
both levels place within the timing goal at 1.0 GHz (r07, r10), both have
clock trees and global routes without overflow (r11), and the first detailed
routes are running. No level has reached GDS or a full sign-off run yet, and
the RTL is not frozen.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`).
Every timing and power figure rests on the SRAMs' typical-only views and is
an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, payloads per cycle | at least 1.96 | 1.9684 | sign-off bench, `+test=workload +seed=1`, commit `0370882` |
| uneven split (30% to one slice) | printed | 1.831 | same bench, `+test=uneven` (r02) |
| testbench runs | all pass | 12 of 12, both levels | `make bench`, commit `e32f4c5` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 19 | `make bench`, commit `e32f4c5` |
| line and branch coverage | 90% | slice 99.5% / 99.6%, top 99.8% / 99.8% | `make bench`, commit `e32f4c5` |
| slice cells (flow synthesis) | at most 48,000 | 33,143 at `WAIT_DEPTH` 96 | r07 |
| top flops in eight chains of 800 | at most 6,400 | 6,343 (chains of 792 and 793) | r10 |
| slice placed WNS, slow corner, ideal clocks | no worse than -50 ps | -12.8 ps | r07 |
| top placed WNS | no worse than -50 ps | 0.0 ps | r10 |
| slice utilization of free rows | 54% | 53.5% | r07, `make check-floorplan` |
| top utilization of free rows | 52% | 51.6% planned | parameter file, r07 |
| global route overflow, slice / top | none | none / none | r11 |
| setup / hold after the clock tree, slice | 0 / 0 | +0.2 / +9.4 ps (flow's view) | r08 |
| setup / hold after the clock tree, top | 0 / 0 | -1.0 / -70.0 ps (flow's view) | r11 |
| die outline | | 345.600 x 210.600 um (72,783 um2) | r07 |
| SLVT share | at most 28% | 0.1% of the placed slice | `scripts/slvt_share` |
| static IR drop, top / slice | 2.0% / 0.4% | not run | |
| DRC, LVS, timing at both corners | clean | not run | |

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

## Open

- Neither level has reached GDS. The first detailed routes were still
  iterating when this README was written: the slice at 233 violations after
  ten iterations, the top at 7,672 after two (r11).
- The top ran on slice views written from the slice's clock-tree database.
  Its hold repair stopped at -70 ps on scan paths into the distributor
  (r11); it must be rerun on the routed slice's views.
- The repair at the global route is skipped at both levels (r11), so the
  timing after routing still needs its repair on the routed database, as a
  scripted stage, which is not written yet.
- The top grid's doubled M6 band is sized for the unbroken bank columns
  (review row R21).
- The full sign-off command, flat timing (`scripts/flat_timing`), the
  netlist simulations on the final netlists (`make netsim`) and the IR runs
  have not run on final databases. The netlist simulations passed on the
  placed netlists.
- The RTL is not frozen. `rtl/top/pge_slot_valid.sv` does not compile in
  Icarus (the sign-off bench uses Verilator), and RTL assertions are gated
  only by the internal reset, so they can fire before a first reset from a
  random start.
- Surviving mutants, not killed: the request credit count (three credits
  used instead of four), the coalescer's stall on a hit with every slot
  open, the reset synchronizer's first stage stuck at 1 (release one edge
  earlier, inside the interface's range), the crossbar arbiter's grant
  order (order free) and three slice control mutants that change pins only
  while their valid is low or lengthen BIST within its bound. Each changes
  only timing or something that the interface leaves free, so no port-level
  test can tell it from the design; the rates are unchanged.

`signoff/pending` is empty, because every check that CI runs passes.
