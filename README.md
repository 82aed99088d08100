# Captiva-BQ

Captiva-BQ is the ball-query grouping engine of a lidar perception NPU. It bins a tile of up to 2,048 points into a 16x16x4 grid of cubic cells, then answers each query centroid with the indices of up to 32 tile points that lie within a radius of it, in a fixed nearest-first walk over the 27 surrounding cells. It is a flat ASAP7 block clocked at 1.067 GHz (0.937 ns), with four coordinate banks, four cell tables and two result buffers as SRAM macros, four distance lanes (`LANES` = 4, set from the first cell count), an APB register file at 100 MHz, full scan in eight chains and its own bump-fed power grid.

<img src="doc/images/captiva_bq_placed.png" width="240" alt="placed layout">

The picture shows the placed layout (commit 448122a): banks west and east of the lanes and sequencer, tables at the sequencer's north and south ends, result buffers in the east corners.

## Status

The block is **not signed off**: the last whole run gives SIGNOFF OPEN. `make signoff` on a clean checkout of commit afb14b5 rebuilt every stage to GDS and the hand-off views and ran the sign-off command: 27 checks passed and one stays open, the throughput goal, because the locked limit reads 5,120 cycles while four lanes are allowed 9,216 (`signoff/pending`). The RTL is frozen from commit 980049d on: a later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit afb14b5 (the sign-off command and the project's own checks on that layout), unless the row names another source. `runs/signoff.csv` holds the recorded figures.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | 0 ps or more at 0.937 ns | +16.9 ps (TT +103.5, FF +146.4) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | 0 ps or more | +8.4 ps at FF, +29.3 ps at SS | sign-off `slack` |
| port registers against the mean clock arrival | within 47 ps | 4.6 ps | sign-off `clocks` |
| cells | about 50,000, at most 100,000 | 48,297 at synthesis (`LANES` = 4; 53,484 with 8), 52,882 placed | `make synth`, sign-off `placement` |
| SLVT share | at most 25% of instances | 0.8% | `make slvt-share` |
| utilisation | 52% at the start | 52.2% at synthesis, 56.3% final | `make check-floorplan`, sign-off `placement` |
| outline | 1.3 times taller than wide | die 162.0 x 209.52 um (1.293) | sign-off `placement` |
| throughput, 512 centroids on a dense tile | 9,216 cycles with 4 lanes (locked: 5,120) | 5,396 cycles | sign-off `bench`, `goals` (open) |
| static IR drop at the workload, per rail | 2.4% | 1.45% VDD, 1.14% VSS (estimate) | sign-off `ir` |
| static IR drop at 1.25 times full-duty peak | 3% | 1.82% VDD, 1.43% VSS (estimate) | `make ir-full-duty`, map in `runs/ir_map.png` |
| power, sustained workload at SS | | 44.5 mW, 28.2 mW of it in the SRAMs (estimate) | sign-off `power` |
| scan | 8 chains, balanced within one | 8 chains of 1,162 to 1,163 flops, flushed | `make scan-shift` |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond stock, LVS passes | sign-off `routing`, `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8% and 99.6% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (goals) | `signoff run` |

Power and drop rest on the SRAM figures of the specification and on typical-only SRAM views, so they are estimates.

## Building and testing

The test command is `bash .ci/run`. It runs, in about 30 minutes:

- `signoff run signoff/captiva_bq.toml --only lock,design,bench,mutants`
- `make ci-flow`: synthesis, floorplan, grid, scan, placement and the floorplan and scan check
- `make equivalence-placed`: the placed netlist proved equal to the RTL
- `signoff run signoff/captiva_bq.toml --early` on the placed DEF

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (`build/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), runs the sign-off command and then the project's own checks with their bad inputs (about 45 minutes, up to about 20 GB of memory).

Other targets: `make bench` (every testbench run in the simulator), `make model` (the replay protocol models, needs the Debian package rumur), `make lane-synth` (one lane alone at SS), `make checks` (the project's own sign-off scripts).

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/`. Synthesis, the router, the simulator and the equivalence checker are named in `tools/` only: `tools/README.rst` gives their versions and which step each runs. OpenROAD, OpenSTA, Verilator and KLayout do the rest. The ASAP7 platform is read from the flow installation (`FLOW_HOME`, default `/opt/orfs/flow`).

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst` and `doc/grid.rst`: integration and grid notes
- `runs/`: the table of runs and a record of each run that decided something
