# Captiva-BQ

Captiva-BQ is the ball-query grouping engine of a lidar perception NPU. It bins a tile of up to 2,048 points into a 16x16x4 grid of cubic cells, then answers each query centroid with the indices of up to 32 tile points that lie within a radius of it, in a fixed nearest-first walk over the 27 surrounding cells. It is a flat ASAP7 block clocked at 1.067 GHz (0.937 ns), with four coordinate banks, four cell tables and two result buffers as SRAM macros, four distance lanes (`LANES` = 4, set from the first cell count), an APB register file at 100 MHz, full scan in eight chains and its own bump-fed power grid.

<img src="doc/images/captiva_bq_placed.png" width="240" alt="placed layout">

The picture shows the placed layout: banks west and east of the lanes and sequencer, tables at the sequencer's north and south ends, result buffers in the east corners.

## Status

The block is **not signed off**. It is placed, not yet routed; no whole `signoff` run has been made. Open items stand in `signoff/pending` with their figures.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| clock, core | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | placed WNS +25.8 ps, TNS 0 (ideal clocks) | `make ci-flow`, commit 448122a |
| cells | about 50,000, at most 100,000 | 48,297 at synthesis (`LANES` = 4); 53,484 with `LANES` = 8 | `make synth`, commits 448122a and c12d561 |
| SLVT share | at most 25% of instances | 5.4% at synthesis, 1.3% placed | `make synth`, `make slvt-share` |
| utilisation at start | 52% | 52.2% at synthesis, 55.5% placed with taps and scan | `make check-floorplan` |
| outline | 1.3 times taller than wide | die 162.0 x 209.52 um (1.293) | `make check-floorplan` |
| throughput, 512 centroids on a dense tile | 9,216 cycles with 4 lanes (5,120 with 8) | 5,396 cycles | `signoff run --only bench`, commit d9e5860 |
| scan | 8 chains, balanced within one | 8 chains of 1,162 to 1,163 flops | `make check-floorplan` |
| static IR drop | 3% per rail at 1.25 times peak (2.4% at peak) | not measured yet (an early estimate: 1.2%) | `make grid-estimate` |
| sign-off | SIGNOFF PASS | not run as a whole | |

## Building and testing

The test command is `bash .ci/run`. It runs, in about 30 minutes:

- `signoff run signoff/captiva_bq.toml --only lock,design,bench,mutants`
- `make ci-flow`: synthesis, floorplan, grid, scan, placement and the floorplan and scan check
- `make eqcheck-placed`: the placed netlist proved equal to the RTL
- `signoff run signoff/captiva_bq.toml --early` on the placed DEF

Other targets: `make bench` (every testbench run in the simulator), `make model` (the replay protocol models, needs the Debian package rumur), `make lane-synth` (one lane alone at SS), `make checks` (the project's own sign-off scripts).

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/`. Synthesis, the router, the simulator and the equivalence checker are named in `tools/` only: `tools/README.rst` gives their versions and which step each runs. OpenROAD, OpenSTA, Verilator and KLayout do the rest. The ASAP7 platform is read from the flow installation (`FLOW_HOME`, default `/opt/orfs/flow`).

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst` and `doc/grid.rst`: integration and grid notes
- `runs/`: the table of runs and a record of each run that decided something
