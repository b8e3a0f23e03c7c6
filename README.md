# Matelasse-PGE

Matelasse-PGE is the payload gather engine behind the probe stage of a
columnar hash-join unit. It takes matched pairs (build row ID, output
position) at two per cycle, reads each pair's 32-bit payload from a payload
column over one AXI4 read master, and returns the payloads in probe order at
two per cycle. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a
top level, `pge_top`, holding four copies of the hardened slice `pge_slice`
and 28 SRAM macros.

![Placed slice of run r07: bucket SRAMs along the outer edges, staging SRAM at the spine edge, keep-out corner hatched](doc/images/pge_slice_placed.png)

The design is not signed off. The RTL and its testbench pass, both levels
are constrained and placed (the top misses timing by 328 ps), and nothing
is routed.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`).
Every timing and power figure rests on the SRAMs' typical-only views and is
an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, payloads per cycle | at least 1.96 | 1.9687 | sign-off bench, `+test=workload +seed=1`, commit of this README |
| uneven split (30% to one slice) | printed | 1.831 | same bench, `+test=uneven` |
| testbench runs | all pass | 12 of 12, both levels | `make bench` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | slice 27 / pass, top 27 / 19 of 20 | `make bench` |
| line and branch coverage | 90% | 99.8% / 99.7% | `make bench` |
| slice cells (flow synthesis) | at most 48,000 | 33,196 at `WAIT_DEPTH` 96 | r05 |
| top flops in eight chains of 800 | at most 6,400 | 6,085 | r03 |
| slice placed WNS, slow corner, ideal clocks | no worse than -50 ps | -12.8 ps | r07 |
| slice utilization of free rows | 54% | 53.5% | r07, `make check-floorplan` |
| top placed WNS | no worse than -50 ps | -327.9 ps (slot-valid lookup) | r07 |
| top utilization of free rows | 52% | 54.7% | r07 |
| die outline | | 345.600 x 210.600 um | r07 |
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
holds the placed slice to the floorplan and scan targets. Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off bench, mutants and coverage at both levels |
| `make model` | Murphi models of the line-slot protocol (outside CI) |
| `make flow-slice-place`, `make flow-top-place` | each level through detailed placement, under `build/flow/` |
| `make early` | constraint checks of both levels before routing |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |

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

`signoff/pending` is empty, because every check that CI runs passes. The
RTL is not frozen. The top's slot-valid lookup must be pipelined, and clock trees, routing, GDS, the IR runs, flat timing, scan and
BIST simulation on the final netlist and the hand-off views follow.
