# Captiva-BQ

Captiva-BQ is the ball-query grouping engine of a lidar perception NPU. It bins a tile of up to 2,048 points into a 16x16x4 grid of cubic cells, then answers each query centroid with the indices of up to 32 tile points that lie within a radius of it, in a fixed nearest-first walk over the 27 surrounding cells. It is a flat ASAP7 block clocked at 1.067 GHz (0.937 ns), with four coordinate banks, four cell tables and two result buffers as SRAM macros, four distance lanes (`LANES` = 4, set from the first cell count), an APB register file at 100 MHz, full scan in eight chains and its own bump-fed power grid. The NPU carries four of it.

<img src="doc/images/captiva_bq_routed.png" width="600" alt="routed layout of release 1.2">

The picture shows the routed layout of release 1.2 (the record run of commit 0a48487, `make readme-picture`): the ten SRAM macros outlined and named, the standard cells shaded by top-level unit, the 30 spare groups as white squares, the clock tree's nets in black, and the signal pins on each edge. Coordinate banks stand west and east of the lanes and sequencer, cell tables at the sequencer's north and south ends and result buffers in the east corners. Stream pins are on the west edge, group pins on the east edge, and APB, scan and clock pins on the north edge.

## Status

**Signed off and released as 1.2** (commit 6e50979). On a clean checkout of that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt every stage from the RTL to GDS and the hand-off views, ran the sign-off command under the release bars and then the project's own checks with their bad inputs, and `make handoff` followed: **SIGNOFF PASS**, 29 checks passed with none open and `record` judged, every own check passed, and both commands exited 0 (`runs/release-1.2.rst`). `signoff/pending` is empty. Release 1.2 adds spare cells and decaps to the base layers of 1.1, with the RTL, floorplan outline and grid as they were, so that the next functional fix can be made in metal alone. Two of its own targets stay missed: clock network power and total power at peak (below). The RTL is frozen from commit 980049d on: a later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Figures for 1.2 come from the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 6e50979 (the sign-off command and the project's own checks on that layout), unless the row names another source. They equal those that `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 0a48487, the same layout, wrote to `runs/signoff.csv`, which the release run's `record` check compared. The clock figures are the clock report's (`make checks`), on sign-off's parasitics. Figures for 1.1 are those of its release run on commit d743c55 (`runs/release-1.1.rst`).

| target | limit | 1.2 | 1.1 | source |
|---|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | +25 ps or more at 0.937 ns, both modes | +41.0 ps (TT +118.5, FF +159.1), shift +4,003 ps | +42.8 ps (TT +120.8, FF +159.0), shift +4,010 ps | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | +14 ps or more, both modes | +15.4 ps at FF, +41.9 ps at SS, both modes | +17.9 ps at FF, +44.5 ps at SS (shift +35.2) | sign-off `slack` |
| `clk` register mean insertion at SS | 270 ps or less, spread at most 20.9 ps | 240.0 ps, spread 14.3 ps (sign-off's mean arrival 221.3 ps) | 251.9 ps, spread 13.3 ps (233.1 ps) | `make clock-report` |
| clock path slew | 75 ps at every corner and mode | 67.4 ps at SS (APB root), 61.0 at TT, 61.8 at FF; SRAM clock pins 34.2 to 45.5 ps at SS | 72.7 ps at SS (`u_result1`'s clock pin), 63.2 at TT, 58.5 at FF | `make clock-report` |
| SRAM clock leads at SS | within 15 ps of each derived lead | within -4.6 to +5.3 ps | within -4.9 to +8.2 ps | `make clock-report` |
| port registers against the mean clock arrival | within 47 ps | 4.0 ps | 6.2 ps | sign-off `clocks` |
| throughput, 512 centroids on a dense tile | at most 9,216 cycles with 4 lanes | 5,396 cycles (10.5 a group) | 5,396 cycles | sign-off `bench`, `goals` |
| die area | at most 33,943 um2 | 33,942 um2 (162.0 x 209.52 um, 1.293 times taller than wide) | the same | sign-off `placement`, `goals` |
| cells | about 50,000, at most 100,000 | 47,974 at synthesis, 54,422 placed | 47,974, 54,175 | `make synth`, sign-off `placement` |
| spare cells | at least 1% of the placed cells, every cell within 30 um of a whole group | 720 in 30 groups (1.32%), worst 28.8 um, fixed where placed | none | `make check-spares` |
| decaps | in the free sites before the detailed route | 36,066 cells, 7,579 um2 (23% of the core) | none | `build/pnr/reports/7_eco_decaps.rpt` |
| rebuild | two clean builds give the same routed database | record run and both release runs equal, every cell and wire | equal | `make compare-layouts` |
| SLVT share | at most 25% of instances | 1.1% | 0.9% | `make slvt-share` |
| utilisation | 52% at the start | 52.2% at synthesis, 56.8% final | 52.2%, 56.6% | `make check-floorplan`, sign-off `placement` |
| clock network power at peak draw, SS | below 1.0's 4.02 mW | **4.09 mW, missed** | **4.05 mW, missed** | sign-off `power` on `+test=peak` |
| power at peak draw, SS | no higher than 1.0's 44.1 mW | **44.36 mW, missed**, 28.2 mW of it in the SRAMs (estimate); spares and ties 8.8 uW of leakage | **44.25 mW, missed** | sign-off `power` on `+test=peak`, `scripts/decap_charge.py` |
| static IR drop at peak draw, per rail | 2.4% | 1.46% VDD, 1.23% VSS (estimate) | 1.35%, 1.55% | sign-off `ir` |
| static IR drop at 1.25 times peak, per rail | 3% | 1.85% VDD, 1.65% VSS (estimate) | 1.73%, 1.97% | `make ir-full-duty`, maps in `runs/` |
| scan | 8 chains, balanced within one | 8 chains of 1,162 to 1,163 flops, flushed; 60 spare flops off the chains | 8 chains, flushed | `make scan-shift`, `make check-floorplan` |
| routing, DRC, LVS | clean | 0 routing violations, opens or shorts, 0 DRC violations outside the kit's own cell layouts, LVS passes | the same | sign-off `routing`, `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8% and 99.6% | the same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | the same | sign-off `mutants` |
| hand-off views against the routed block | within 2 ps | within 0.61 ps, 98 items | within 0.7 ps, 98 items | `make handoff` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `--release` | the same | `signoff run` |

Power and drop rest on the SRAM figures of the specification and on typical-only SRAM views, so they are estimates. The peak run keeps the lanes 75.9% and the banks 38.0% busy (in words), and `make ir-full-duty` fills in the rest before it takes 1.25 times the power (`doc/grid.rst`). The SRAM clock pin slews of 1.2 come from the clock report of commit 7812209, which adds them, run on the release build.

The two power targets stay missed, as after the three attempts of 1.1 aimed at them (`runs/clock-1.1.rst`), and release 1.2 makes no further attempt. Of the 0.10 mW that 1.2 adds, the spare cells and their ties leak 8.8 uW at SS, and the clock network, which now also drives the 60 spare flops' clock pins, draws 0.04 mW more. The decaps have no power view, so they add nothing to these figures.

## Building and testing

The test command is `bash .ci/run`. It took 8 minutes (476 s, 6 steps passed) on a clean clone of commit 732682b with an empty HOME, on this project's 15-core build machine, and runs:

- `signoff run signoff/captiva_bq.toml --only lock,design,bench,mutants,coverage`
- `make ci-flow`: synthesis, floorplan, grid, scan, placement with the spare cells, and the floorplan and scan check with its two bad cases
- `make equivalence-placed`: the placed netlist proved equal to the RTL
- `signoff run signoff/captiva_bq.toml --early` on the placed DEF

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views, runs the sign-off command and then the project's own checks with their bad inputs (about an hour on 15 cores, up to about 20 GB of memory). `make handoff` builds the hand-off views in `build/handoff/` and checks them (`doc/integration.rst`).

Other targets: `make bench` (every testbench run in the simulator), `make model` (the replay protocol models, needs the Debian package rumur), `make lane-synth` (one lane alone at SS), `make checks` (the project's own sign-off scripts), `make closure-report` (the worst paths of the routed block by class), `make check-spares` (the spare cells of the routed layout, in `make checks`), `make compare-layouts COMPARE_A=... COMPARE_B=...` (two routed DEFs, cell by cell and wire by wire).

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/`, and only its SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are named in `tools/` only: `tools/README.rst` gives their versions and which step each runs. OpenROAD, OpenSTA, Verilator and KLayout do the rest. The ASAP7 platform is read from the flow installation (`FLOW_HOME`, default `/opt/orfs/flow`).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, the clock tree and its SRAM leads, timing margins, peak draw and the grid's derivations
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the guide for placing the block in the NPU
- `doc/grid.rst`: the one-page grid note
- `runs/`: the table of runs and a record of each run that decided something

## Release 1.2

Release 1.2 is commit 6e50979, signed off by `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS, 29 checks, nothing open) and followed by `make handoff` on a clean checkout (`runs/release-1.2.rst`). Its layout is that of commit 0a48487, whose record run wrote `runs/signoff.csv`. An earlier release run on commit 2c9193d passed as well, but its hand-off carried the 1.1 grid note (`runs/base-1.2.rst`). Release 1.1 stays buildable from commit d743c55.

Release 1.2 readies the base layers for a late fix made in metal alone, with the RTL, outline and grid of 1.1 (`doc/plan.rst`, Spare cells and Decaps):

- 30 spare groups of 24 cells each (NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2, two inverters, two buffers and two scan flops), with their own tie cells, are fixed where placement put them, so that every standard cell lies within 30 um of a whole group. `make check-spares` proves the mix, the tie-offs, the unloaded outputs, that no spare flop is in a chain, and that every spare is in the routed layout where placement put it.
- 36,066 decaps (7,579 um2) fill the free sites before the detailed route, with free sites kept for the ECO's hold buffers and beside each spare group.
- Rows narrower than 3.24 um are dropped and the result buffers' channels gain rows, so `u_result1`'s clock gate stands 7.6 um from its pin (36.1 um in 1.1) and its pin slew falls from 72.7 to 35.0 ps.
- Two clean builds of one commit give the same routed database, which `make compare-layouts` shows. A metal-only change must start from such a rebuild and may not move, remove or refill any cell (`doc/integration.rst`, Metal-only changes).

Open or listed at this release:

- Clock network power at peak (4.09 mW) and total power at peak (44.36 mW) miss their targets of 4.02 and 44.1 mW. Release 1.2 makes no further attempt at them.
- The SRAM macros are the kit's abstracts with typical-only timing views and no layout, so SRAM timing, power and drop are estimates and LVS does not see into them.
- The SRAM leads are judged at SS only.
- The peak run reaches 75.9% lane duty, so the drop at 1.25 times peak rests on scaling the lanes' and banks' idle cycles.
- Dynamic drop is not analysed, by sign-off or by the project, so the decaps' effect on it is not measured.
- No capture mode is constrained, so capture at speed is not signed off. The kit has no antenna rules, so antennas are not judged.

## Release 1.1

Release 1.1 is commit d743c55, signed off by `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS, 29 checks, nothing open) and followed by `make handoff` on a clean checkout (`runs/release-1.1.rst`). Its layout is that of commit d1104db, whose record run wrote `runs/signoff.csv`. Release 1.0 stays buildable from commit c285c0e.

Release 1.1 reworks the clock structure of the routed block, with the RTL, floorplan and grid of 1.0 (`runs/clock-1.1.rst`):

- The `clk` port net drives the tree's root alone (1 load and 6.6 fF, against 11 loads and 46.8 fF), and the register mean insertion at SS falls from 308.2 to 251.9 ps, with a spread of 13.3 ps against 20.9 ps.
- Each SRAM has its own clock lead, derived in `doc/plan.rst`, and every lead lies within 8.2 ps of its target at SS, against 71 to 136 ps of lead in 1.0.
- Both modes limit clock path slew to 75 ps, and every clock pin meets it at every corner.
- Setup at SS rises from +16.9 to +42.8 ps and hold at FF from +8.4 to +17.9 ps.
- The clock latency that the NPU's tree must balance to changes (`doc/integration.rst`, Changes since release 1.0).

Open or listed at this release:

- Clock network power at peak (4.05 mW) and total power at peak (44.25 mW) miss their targets of 4.02 and 44.1 mW, after three attempts aimed at them.
- The SRAM macros are the kit's abstracts with typical-only timing views and no layout, so SRAM timing, power and drop are estimates and LVS does not see into them.
- The SRAM leads are judged at SS only.
- The peak run reaches 75.9% lane duty, so the drop at 1.25 times peak rests on scaling the lanes' and banks' idle cycles.
- No capture mode is constrained, so capture at speed is not signed off. The kit has no antenna rules, so antennas are not judged.

## Release 1.0

Release 1.0 is commit c285c0e, signed off by `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS, 29 checks, nothing open) and followed by `make handoff` on a clean checkout (`runs/release-1.0.rst`).

`make handoff` builds the hand-off in `build/handoff/` from the signed-off database and checks it against the routed block: the merged GDS, the LEF abstract, the Liberty timing model at SS, TT and FF, the routed netlist, SPEF at each corner, the standalone SDC of the `func` and `shift` modes, the bump map with rails, centres and footprints, and the grid note. `doc/integration.rst` is the guide for placing the block in the NPU.

Open or listed at this release:

- The SRAM macros are the kit's abstracts with typical-only timing views and no layout, so SRAM timing, power and drop are estimates and LVS does not see into them.
- The SRAM clock pins lead the register mean by 73 to 136 ps at SS, against the plan's 40 ps; timing passes, and `runs/closure.rst` gives the next change.
- Hold at FF keeps 8.4 ps, and flat hold at the NPU's top may come out a few ps worse.
- The peak run reaches 75.9% lane duty, so the drop at 1.25 times peak rests on scaling the lanes' and banks' idle cycles.
- No capture mode is constrained, so capture at speed is not signed off. The kit has no antenna rules, so antennas are not judged.
