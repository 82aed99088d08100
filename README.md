# Captiva-BQ

Captiva-BQ is the ball-query grouping engine of a lidar perception NPU. It bins a tile of up to 2,048 points into a 16x16x4 grid of cubic cells, then answers each query centroid with the indices of up to 32 tile points that lie within a radius of it, in a fixed nearest-first walk over the 27 surrounding cells. It is a flat ASAP7 block signed off at two speed grades from one layout, 1.067 GHz (0.937 ns) and 1.2 GHz (0.833 ns), with four coordinate banks, four cell tables and two result buffers as SRAM macros, four distance lanes (`LANES` = 4, set from the first cell count), an APB register file at 100 MHz, full scan in eight chains and its own bump-fed power grid. The NPU carries four of it.

<img src="doc/images/captiva_bq_routed.png" width="600" alt="routed layout of release 1.5">

The picture shows the routed layout of release 1.5 (`make readme-picture` on the layout of commit 3488465, which the record and release runs rebuilt with the same digests): the ten SRAM macros outlined and named, the standard cells shaded by top-level unit, the 38 spare groups as white squares, the output head's 778 registers (its two entries and the select copies) as red dots in their band on the east edge, the 3,669 SLVT logic cells as small blue dots, the clock tree's nets in black, and the signal pins on each edge. Coordinate banks stand west and east of the lanes and sequencer, cell tables at the sequencer's north and south ends and result buffers in the east corners. Stream pins are on the west edge, group pins on the east edge, and APB, scan and clock pins on the north edge.

## Status

**Released as 1.5** (commit f68ccc0), signed off at both speed grades from one layout: on a clean checkout of that commit, `make signoff SIGNOFF_FLAGS=--release` built the block from the RTL to GDS and the views of both grades, signed it off under the release bars with `signoff/captiva_bq.toml` (0.937 ns) and `signoff/captiva_bq_1200.toml` (0.833 ns), and ran the project's own checks with their bad inputs, and `make handoff` followed: **SIGNOFF PASS, 29 checks, for each configuration**, with `record` judged and none open, and both commands exited 0 (`runs/release-1.5.rst`). The table below is release 1.5's, with 1.4's beside it.

One target of 1.5 is missed and listed in `signoff/pending` after three attempts: setup of +25 ps at 0.833 ns, where the `grp_ready` paths into the output head keep +6.5 ps (Release 1.5, below). Sign-off judges setup against zero, so it passes.

## Targets and measured results

Figures for 1.5 come from the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit f68ccc0 (the sign-off command on both configurations and the project's own checks), unless the row names another source. They equal those that `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 3488465, the same layout, wrote to `runs/signoff.csv`, which the release run's `record` check compared. The clock figures are the clock report's (`make checks`), on sign-off's parasitics; the census and closure figures come from `make power-census` and `make closure-report` in the record run's checkout. Where one figure serves both grades (the layout, the clock tree, hold), it stands once. Figures for 1.4 are those of its release run on commit 914d861 (`runs/release-1.4.rst`).

| target | limit | 1.5 at 1.2 GHz (`captiva_bq_1200`) | 1.5 at 1.067 GHz (`captiva_bq`) | 1.4 at 1.067 GHz | source |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | +25 ps or more, both modes | **+6.5 ps, missed** (`grp_ready` into the output head; TT +52.9, FF +79.8), shift +3,994.6 ps | +102.8 ps (TT +156.9, FF +183.8), shift +3,994.6 ps | +34.1 ps, shift +4,071 ps | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | +14 ps or more, both modes | +14.5 ps at FF, +22.6 ps at SS, both modes | the same | +15.3 ps at FF, +40.2 ps at SS | sign-off `slack` |
| Fmax at SS | reported | 826.5 ps (1.210 GHz) | | 903.4 ps (1.107 GHz) | period less the worst setup slack of `grp_ready`, which moves one for one with the period (`runs/speed-1.5.rst`) |
| peak power at SS | at most 44.1 mW at 1.067 GHz; reported at 1.2 GHz | 46.77 mW, 31.69 mW of it in the SRAMs (estimate) | **41.64 mW, met**, 28.17 mW in the SRAMs (estimate) | 40.07 mW | sign-off `power` on `+test=peak` |
| clock network power at peak, SS | at most 4.02 mW at 1.067 GHz; reported at 1.2 GHz | 4.10 mW | **3.65 mW, met** | 3.08 mW | sign-off `power` on `+test=peak` |
| leakage at SS | reported | 0.481 mW (RVT 0.092, LVT 0.098, SLVT 0.291) | the same | 0.208 mW | sign-off `power`, `make power-census` |
| power in the sustained workload | reported | 47.24 mW (simulated on the routed netlist) | 42.05 mW | 40.52 mW | `make power-census` |
| `clk` and `apb_pclk` latency | reported | `clk` 234.7 ps at SS, 177.8 at TT, 146.2 at FF; `apb_pclk` 236.9, 165.5, 124.5 ps | the same | `clk` 233.4, 176.2, 144.7 ps; `apb_pclk` 245.3, 171.7, 129.1 ps | sign-off `clocks` (mean arrival by corner) |
| hold buffers | reported | 1,687: 923 for scan shift alone, 747 functional, 17 on pins timed in shift alone | the same | 817: 361 for scan shift alone | `make closure-report` |
| `clk` register mean insertion at SS | 270 ps or less, spread at most 20.9 ps | 253.8 ps, spread 19.9 ps (sign-off's mean arrival 234.7 ps) | the same | 253.3 ps, spread 16.7 ps | `make clock-report` |
| clock path slew | 75 ps at every corner and mode, 5 ps under it at SS | 59.9 ps at SS (a `clk` leaf buffer), 51.3 at TT, 49.7 at FF; SRAM clock pins 33.7 to 44.7 ps at SS | the same | 63.4 ps at SS | `make clock-report` |
| SRAM clock leads at SS | within 15 ps of each lead derived for 0.833 ns | within -2.8 to +7.9 ps | the same | within -4.8 to +1.2 ps of 1.4's leads | `make clock-report` |
| port registers against the mean clock arrival | within 5% of the period | 5.7 ps (limit 41.65 ps) | 5.7 ps (limit 46.85 ps) | 6.3 ps | sign-off `clocks` |
| SLVT share | at most 25% of instances at every stage | 5.9% routed (3,669 of 62,260); synthesis 7.5%, placement 5.7%, clock tree 6.1%, global and detailed route 6.4%, ECO 5.9% | the same | 0.7% routed | `make slvt-share`; `make slvt-stages` in the release run's checkout, after the run |
| throughput, 512 centroids on a dense tile | at most 9,216 cycles with 4 lanes | 5,396 cycles (10.5 a group) | the same | 5,396 cycles | sign-off `bench`, `goals` |
| die area | at most 33,943 um2 | 33,942 um2 (162.0 x 209.52 um) | the same | the same | sign-off `placement`, `goals` |
| cells | about 50,000, at most 100,000 | 55,312 at synthesis, 62,260 placed | the same | 47,736 at synthesis, 53,696 placed | sign-off `size`, `placement` |
| cell area | reported | 8,991 um2 | the same | 8,037 um2 | sign-off `placement` |
| spare cells | at least 1% of the placed cells, every cell within 30 um of a whole group | 912 in 38 groups (1.46%), LVT, worst 28.0 um from a cell to a whole group | the same | 696 in 29 groups (1.30%), worst 26.3 um | `make check-spares` |
| static IR drop at peak draw, per rail | 2.4% | 1.61% VDD, 1.73% VSS (estimate) | 1.43% VDD, 1.54% VSS (estimate) | 1.12% VDD, 1.18% VSS | sign-off `ir` |
| static IR drop at 1.25 times peak, per rail | 3% | 2.33% VDD, 2.19% VSS (estimate) | 2.08% VDD, 1.95% VSS (estimate) | 1.63% VDD, 1.48% VSS | `make ir-full-duty` |
| exact rebuild | two clean builds give the same routed database | the same routed DEF and database in the working build, the record run and the release run (`7592760c...`, `f0d2bab9...`) | the same | the same in three builds | `runs/base-1.5.sha256`, `make base-digests` |
| LEF abstract | 1.4's, which is 1.3's | the same file (`76b09753...`) | the same | the same | `make lef-against-1.3` |
| scan | 8 chains, balanced within one | 8 chains of 1,271 to 1,272 flops in clock order, flushed; final chain list checked | the same | 8 chains of 1,162 to 1,163 flops | `make scan-shift`, `check-floorplan-final` |
| routing, DRC, LVS | clean | 0 routing violations, opens or shorts, 0 DRC violations outside the kit's own cell layouts, LVS passes | the same | the same | sign-off `routing`, `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8% and 99.6% | the same | 99.8% and 99.6% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (the two survivors answered by `make gate-duty` and `make table-contest`) | the same | 30 of 30, 20 of 20 | sign-off `mutants` |
| hand-off views against the routed block | within 2 ps for each grade | within 0.67 ps, 101 items | within 0.67 ps, 101 items | within 0.74 ps, 98 items | `make handoff` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `signoff run` |

Power and drop rest on the SRAM figures of the specification and on typical-only SRAM views, so they are estimates. The peak run keeps the lanes 75.9% and the banks 38.0% busy (in words), and `make ir-full-duty` fills in the rest before it takes 1.25 times the power (`doc/grid.rst`).

## Building and testing

The test command is `bash .ci/run`. It took 15.5 minutes (931 s, 9 steps passed) on a clean clone of commit 6b5a30c with an empty HOME (860 s on commit 61f16fc), on this project's 15-core build machine (8.3 minutes with 7 steps on commit f9a1b9d, before the second configuration's early check). It runs:

- `signoff run signoff/captiva_bq.toml --only lock,design,bench,mutants,coverage`
- `make counter-proof counter-proof-bad-input gate-proof gate-proof-bad-input`: the proofs of the status counters and of the clock gates, each seen to fail on its bad input
- `make ci-flow`: synthesis, floorplan, grid, scan, placement with the spare cells, and the floorplan and scan check with its two bad cases
- `make equivalence-placed`: the placed netlist proved equal to the RTL
- `make design-grades design-grades-bad-input`: the 1.2 GHz grade's design file against `design.json`
- `signoff run signoff/captiva_bq.toml --early` and `signoff run signoff/captiva_bq_1200.toml --early` on the placed DEF
- `make check-floorplan` on the placement's chain order

`make signoff` builds the block from a clean checkout to GDS and its views, signs it off and runs the project's own checks with their bad inputs (about 1 hour 45 minutes on 15 cores for both grades: 104 minutes in the 1.5 release run). `make handoff` builds the views in `build/handoff/` and checks them (`doc/integration.rst`).

Other targets: `make bench` (every testbench run in the simulator), `make gate-duty` (each clock gate's share of the clock edges at peak and in the workload, with every SRAM gate held to its rule), `make table-contest` (every table contest of the sequencer against the arbitration rules), `make model` (the replay protocol models, needs the Debian package rumur), `make lane-synth` (one lane alone at SS), `make speed-classes` (the worst setup path of each path class at a stage, `CLASSES_PARASITICS=spef` with `CLASSES_SPEF` on the routed layout), `make checks` (the project's own sign-off scripts and proofs), `make closure-report` (the worst paths of the routed block by class, the hold buffers by mode and class, and the clock gates' enables), `make power-census` (peak and workload power by class, from a sign-off power run of the same layout), `make check-spares` (the spare cells of the routed layout, in `make checks`), `make compare-layouts COMPARE_A=... COMPARE_B=...` (two routed DEFs, cell by cell and wire by wire). For a change in metal alone on this base: `make base-digests`, `compare-gds`, `clock-pins-compare`, `check-spares SPARES_PATCH=...` and `views-against-release` (`doc/plan.rst`, Metal-only changes).

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/`, and only its SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are named in `tools/` only: `tools/README.rst` gives their versions and which step each runs. OpenROAD, OpenSTA, Verilator and KLayout do the rest. The ASAP7 platform is read from the flow installation (`FLOW_HOME`, default `/opt/orfs/flow`).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, the clock tree and its SRAM leads, timing margins, peak draw and the grid's derivations
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the guide for placing the block in the NPU
- `doc/grid.rst`: the one-page grid note
- `runs/`: the table of runs and a record of each run that decided something

## Release 1.5

Release 1.5 is commit f68ccc0, signed off at both grades by `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS, 29 checks, nothing open, for `captiva_bq` and for `captiva_bq_1200`) and followed by `make handoff` on a clean checkout (`runs/release-1.5.rst`). Its layout is that of commit 3488465, whose record run wrote both configurations' rows of `runs/signoff.csv`, and the digests of its routed DEF and database are in `runs/base-1.5.sha256` for the next metal-only change. Release 1.4 stays buildable from commit 914d861.

Release 1.5 closes the block at 1.2 GHz as well, on new base layers in 1.4's outline, pins, grid and bump map (`runs/speed-1.5.rst`, `runs/closure-1.5.rst`, `doc/plan.rst` Speed grades, `doc/integration.rst` Changes in release 1.5, `doc/design_review.rst` rows G1 to G4):

- Both grades read the same SDC files. `constraints/captiva_bq_grades.sdc` holds each grade's period, `SPEED_GRADE` picks it, and the flow closes at 0.833 ns. The 1.2 GHz configuration reads its locked limits and `designs/captiva_bq_1200.json`, which `scripts/grade_design.py` writes from `design.json` (`make design-grades` holds it to that).
- A trial of the 1.4 RTL at 0.833 ns through global route gave each path class's shortfall against +25 ps; the 1.4 layout's Fmax at SS is 903.4 ps (1.107 GHz), the 1.5 layout's 826.5 ps (1.210 GHz).
- Three RTL changes answer the trial's paths: the lanes keep their squares in carry-save form at E4 and finish them at E5 (G3); the logic around the SRAMs is faster inside its stages, with one-hot arbitration, SRAM gate enables formed from registers and bank write data built per bank, and the SRAM leads derived again (G1); the group output head holds two entries on the free clock and launches each output from a mux beside its pin under one of 46 select copies, so `grp_ready` reaches 51 flops (G2). Six register groups keep clock gates; the output's went with the old head.
- Repair may use SLVT where the paths need it (5.9% of the cells, 1,485 of them in the output head and 1,470 in the sequencer); the leakage step runs against the 0.833 ns constraints.
- A fresh spare pool (912 spares in 38 groups) and decaps; the exact rebuild holds (`runs/base-1.5.sha256`), and the checks for a change in metal alone pass their bad inputs on the 1.5 base. The merged GDS leaves the output head's placement region out, which the record run's GDS comparison had refused as a layer the kit does not have.
- `make handoff` writes and checks the Liberty and SDC of both grades (`captiva_bq_1200_SS.lib`, `captiva_bq_1200_func.sdc` beside 1.4's names). Its LEF abstract is 1.3's file, with the same digest as `runs/lef-1.3.sha256`.
- `make gate-duty` holds every SRAM gate to its rule and `make table-contest` checks every table contest, the checks that answer the two surviving control mutants of the SRAM-side change (`runs/mutants.rst`).
- At 1.067 GHz peak power is 41.64 mW and the clock network 3.65 mW, within 44.1 and 4.02 mW; at 1.2 GHz 46.77 and 4.10 mW. Leakage is 0.481 mW (1.4: 0.208 mW).
- CI runs the early check of both configurations and the grade design file check.

Open or listed at this release:

- Setup at 0.833 ns misses +25 ps: the `grp_ready` paths into the output head keep +6.5 ps at sign-off (the closure report finds 37 endpoints under +25 ps, all of them on that port). Three attempts missed it (`runs/speed-1.5.rst`, Attempts on the grp_ready paths): the port delay's reference register shares only the first three levels of the tree with the select copies, and that part is derated with no reconvergence credit (about 35 ps at SS), while the hold of the same port tree at FF bounds how fast it can be made. The figure moved by up to 12 ps between layouts (+5.6 to +17.3 ps). It stands in `signoff/pending`. At 0.937 ns the same paths keep +110.5 ps.
- Hold at FF meets +14 ps with 0.5 ps to spare (+14.5 ps, an APB data input), and the hold buffers rose from 817 to 1,687, 923 of them on scan shift paths, most of those between the output head's entry flops in its band.
- The old output head's clock gate is gone, so the head's 784 flops run on the free clock: the register clock pins draw 0.91 mW more than in 1.4 at 1.067 GHz.
- Sign-off's `mutants` check catches 18 of 20 control mutants (limit 14; 1.4: 20 of 20); the two survivors are answered by the project's own probes, which fail on each mutant copy, not by the locked bench.
- Sign-off's `equiv` check rests 173 of 32,181 compare points (the lanes' hit flops and some sequencer candidates) on 20,000 random cycles rather than a full proof, as it said in 1.4 for 403 points.
- The sustained workload draws 0.41 mW (1.067 GHz) and 0.47 mW (1.2 GHz) more than the peak run in the cells, so the peak run is not the block's highest draw.
- The SRAM macros are the kit's abstracts with typical-only timing views and no layout, so SRAM timing, power and drop are estimates and LVS does not see into them. The SRAM leads are judged at SS only.
- The peak run reaches 75.9% lane duty, so the drop at 1.25 times peak rests on scaling the idle cycles. Dynamic drop is not analysed.
- No capture mode is constrained, so capture at speed is not signed off. The kit has no antenna rules, so antennas are not judged.

## Release 1.4

Release 1.4 is commit 914d861, signed off by `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS, 29 checks, nothing open) and followed by `make handoff` on a clean checkout (`runs/release-1.4.rst`). Its layout is that of commit a5e4a4c, whose record run wrote `runs/signoff.csv`, and the digests of its routed DEF and database are in `runs/base-1.4.sha256` for the next metal-only change. Release 1.3 stays buildable from commit 24f3dfc.

Release 1.4 recovers the power that the block spent above its own targets, on new base layers with the ports, pins, modes, budgets, outline, grid and bump map of 1.3 (`runs/power-1.4.rst`, `doc/plan.rst`, `doc/integration.rst` Changes in release 1.4):

- The 1.3 counter change is in the RTL (review row I1). `make counter-proof` proves the counters on `rtl/` in `make checks` and still fails on the 1.2 counters.
- Seven register groups that idle at peak have a clock gate of their own behind `bq_clock_gate`: the binning pipeline, the status counters, the configuration and snapshot, the sequencer's configuration copies, the output's spare entry, the output queue and the scoreboard's keys, 3,263 of 9,302 scan flops (`doc/plan.rst`, Clock gating). Every enable includes the core reset and every test enable is `scan_en`, which `make gate-proof` proves (review rows F3, F4).
- After each setup repair, cells with slack to spare move from LVT to RVT and SLVT to LVT, and the clock network, the `apb_pclk` delay chain and the spares keep their flavour (review row F1).
- The clock step orders the scan chains by clock arrival, and the final chain list goes to the checks and the hand-off (review rows F2, F5). Hold buffers fall from 1,771 to 817, the shift-only ones from 1,242 to 361.
- Peak power falls from 44.36 to 40.07 mW, the clock network from 4.09 to 3.08 mW and leakage from 0.265 to 0.208 mW at SS.
- The LEF abstract is 1.3's file, since the pins are placed from the 1.3 floorplan (`flow/pins.csv`). The `clk` latency is 233.4 ps at SS, 176.2 at TT and 144.7 at FF.

Open or listed at this release:

- The `clk` latency at SS is 12.1 ps above 1.3's 221.3 ps, against the 10 ps that the release aimed at (TT +6.3 ps, FF +3.4 ps). The tree builder's insertion follows the placement by up to 15 ps from one layout to the next (`runs/power-1.4.rst`, Attempts), and no attempt aimed at it. The `apb_pclk` latency, 245.3 ps at SS, is 23.7 ps above 1.3's, because the APB delay chain ends one buffer past the `clk` mean; sign-off's `clock_latency_ns` reports it, as the later of the two.
- Setup at SS is +34.1 ps against +40.1 in 1.3, since the leakage step spends slack down to each stage's repair margin.
- The sustained workload draws 0.48 mW more than the peak run in the cells (`runs/power-1.4.rst`), so the peak run is not the block's highest draw.
- The SRAM macros are the kit's abstracts with typical-only timing views and no layout, so SRAM timing, power and drop are estimates and LVS does not see into them. The SRAM leads are judged at SS only.
- The peak run reaches 75.9% lane duty, so the drop at 1.25 times peak rests on scaling the lanes' and banks' idle cycles. Dynamic drop is not analysed.
- No capture mode is constrained, so capture at speed is not signed off. The kit has no antenna rules, so antennas are not judged.

## Release 1.3

Release 1.3 is commit 24f3dfc, signed off by `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS for the 1.2 base and for the change, nothing open) and followed by `make handoff` on a clean checkout (`runs/release-1.3.rst`). Its layouts are those of commit d25ba63, whose record run wrote both configurations' rows of `runs/signoff.csv`. Releases 1.0, 1.1 and 1.2 stay buildable from their commits.

Release 1.3 changes two registers in metal alone on the 1.2 base layers (`runs/eco-1.3.rst`, `doc/plan.rst` Metal-only changes, `doc/interface.rst`):

- `POINTS_DROPPED` and `PARITY_DROPS` count the drops since the configuration in force took effect, or since a core reset, and stop at 0xFFFF; taking effect clears them with `ERROR`. The other three counters still wrap (review row I1).
- The RTL change is `eco/rtl.patch`, applied to a copy of the frozen RTL. The bench change is `eco/tb.patch` with two new runs, `drop_frames` and `drop_reset`, and a property proof of the patched counters (`eco/formal/`) that fails on the 1.2 RTL.
- The layout change rewires 48 spare cells of four groups by the patch list `eco/patch.csv`, which `eco/derive_patch.py` derives from the 1.2 netlist, and routes the 98 nets whose pins change on M2 to M6, with every other wire of 1.2 held. Sign-off's `frozen` check finds no cell added, removed, moved or resized and M7 to M9 unchanged; the merged GDS differs from 1.2's on M2 to M6 and V1 to V5 only; every clock pin lies within 0.25 ps of 1.2's.
- The LEF abstract is the same file as 1.2's. The Liberty models' largest change is the `clk` to `scan_out[0]` arc, 69.4 ps slower at SS, since the last flop of chain 0 is a bit of `POINTS_DROPPED` (`doc/integration.rst`, Changes in release 1.3).

Open or listed at this release:

- `PARITY_DROPS` is saturated once in the bench, in `drop_reset`; a second storm after an apply would pass the run's watchdog, and the proof covers the clear from any value.
- The new wires pass the APB input nets in the north-west corner, so the APB inputs' constraints in the views move by up to 23.1 ps at SS, against a 5 ns budget.
- Clock network power at peak (4.09 mW) and total power at peak (44.36 mW) miss their targets of 4.02 and 44.1 mW.
- The SRAM macros are the kit's abstracts with typical-only timing views and no layout, so SRAM timing, power and drop are estimates and LVS does not see into them. The SRAM leads are judged at SS only.
- The peak run reaches 75.9% lane duty, so the drop at 1.25 times peak rests on scaling the lanes' and banks' idle cycles. Dynamic drop is not analysed.
- No capture mode is constrained, so capture at speed is not signed off. The kit has no antenna rules, so antennas are not judged.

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
