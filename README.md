# Captiva-BQ

Captiva-BQ is the ball-query grouping engine of a lidar perception NPU. It bins a tile of up to 2,048 points into a 16x16x4 grid of cubic cells, then answers each query centroid with the indices of up to 32 tile points that lie within a radius of it, in a fixed nearest-first walk over the 27 surrounding cells. It is a flat ASAP7 block clocked at 1.067 GHz (0.937 ns), with four coordinate banks, four cell tables and two result buffers as SRAM macros, four distance lanes (`LANES` = 4, set from the first cell count), an APB register file at 100 MHz, full scan in eight chains and its own bump-fed power grid. The NPU carries four of it.

<img src="doc/images/captiva_bq_routed.png" width="600" alt="routed layout of release 1.3">

The picture shows the routed layout of release 1.3 (the release run of commit 24f3dfc, `make LAYOUT=eco readme-picture`): the ten SRAM macros outlined and named, the standard cells shaded by top-level unit, the 30 spare groups as white squares, the 48 spare cells that the 1.3 change rewired as red dots in the north-west corner, the clock tree's nets in black, and the signal pins on each edge. Coordinate banks stand west and east of the lanes and sequencer, cell tables at the sequencer's north and south ends and result buffers in the east corners. Stream pins are on the west edge, group pins on the east edge, and APB, scan and clock pins on the north edge.

## Status

**Signed off and released as 1.3** (commit 24f3dfc). On a clean checkout of that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt the 1.2 base from the RTL to GDS and signed it off as released, then built the change on it and signed that off under the release bars, each followed by the project's own checks with their bad inputs, and `make handoff` followed: **SIGNOFF PASS** for both configurations, 29 checks for the base and 30 for the change with `frozen` and `record` judged and none open, every own check passed, and both commands exited 0 (`runs/release-1.3.rst`). `signoff/pending` is empty. Release 1.3 makes `POINTS_DROPPED` and `PARITY_DROPS` count since the configuration in force took effect and stop at 0xFFFF, changed in metal alone: 48 spare cells of the 1.2 base layers are rewired and 98 nets routed, and every cell, the decaps and fill included, stays as in 1.2 (`runs/eco-1.3.rst`). Two of the block's own targets stay missed: clock network power and total power at peak (below). The RTL of 1.2 is frozen; the change lives in `eco/` as patches on copies of the RTL and the testbench.

## Targets and measured results

Figures for 1.3 come from the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 24f3dfc (the sign-off command on `signoff/captiva_bq_eco.toml` and the project's own checks on the 1.3 layout), unless the row names another source. They equal those that `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit d25ba63, the same layout, wrote to `runs/signoff.csv`, which the release run's `record` check compared. The clock figures are the clock report's (`make LAYOUT=eco checks`), on sign-off's parasitics. Figures for 1.2 are those of its release run on commit 6e50979 (`runs/release-1.2.rst`), which the same `make signoff` rebuilt and signed off again unchanged.

| target | limit | 1.3 | 1.2 | source |
|---|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | +25 ps or more at 0.937 ns, both modes | +40.1 ps (TT +119.6, FF +158.8), shift +3,992 ps; the patch's own paths +160.8 ps | +41.0 ps (TT +118.5, FF +159.1), shift +4,003 ps | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | +14 ps or more, both modes | +15.4 ps at FF, +41.9 ps at SS, both modes; the patch's own paths +44.2 ps at FF | the same | sign-off `slack` |
| metal-only change | no cell added, removed, moved or resized; M7, M8, M9 and V6 to V8 unchanged | 0 added, removed, moved or resized; 98 nets routed again (the patch's 48, 43 signal and 7 tie nets); 12 of 12 frozen items | none | sign-off `frozen` |
| masks | no change below M1 | M2 to M6 and V1 to V5 changed, every layer below M1 and M7 to M9 the same | none | `make LAYOUT=eco compare-gds` |
| clock pins against 1.2 | within 0.5 ps at every corner and mode | within 0.25 ps (9,994 pins, 6 corners and modes) | none | `make LAYOUT=eco eco-layout` |
| `clk` register mean insertion at SS | 270 ps or less, spread at most 20.9 ps | 240.0 ps, spread 14.3 ps (sign-off's mean arrival 221.3 ps) | the same | `make clock-report` |
| clock path slew | 75 ps at every corner and mode | 67.5 ps at SS (APB root), 61.0 at TT, 61.8 at FF; SRAM clock pins 34.2 to 45.5 ps at SS | 67.4 ps at SS, 61.0 at TT, 61.8 at FF | `make clock-report` |
| SRAM clock leads at SS | within 15 ps of each derived lead | within -4.6 to +5.3 ps | the same | `make clock-report` |
| port registers against the mean clock arrival | within 47 ps | 4.0 ps | 4.0 ps | sign-off `clocks` |
| throughput, 512 centroids on a dense tile | at most 9,216 cycles with 4 lanes | 5,396 cycles (10.5 a group) | the same | sign-off `bench`, `goals` |
| die area | at most 33,943 um2 | 33,942 um2 (162.0 x 209.52 um) | the same | sign-off `placement`, `goals` |
| cells | about 50,000, at most 100,000 | 48,490 at synthesis of the patched RTL, 54,422 placed | 47,974, 54,422 | sign-off `size`, `placement` |
| spare cells | at least 1% of the placed cells, every cell within 30 um of a whole group | 720 in 30 groups, 48 used by the patch, 672 left; worst 67.4 um from a cell to a whole unused group | 720, worst 28.8 um | `make check-spares` |
| SLVT share | at most 25% of instances | 1.1% | 1.1% | `make slvt-share` |
| clock network power at peak draw, SS | below 1.0's 4.02 mW | **4.09 mW, missed** | **4.09 mW, missed** | sign-off `power` on `+test=peak` |
| power at peak draw, SS | no higher than 1.0's 44.1 mW | **44.36 mW, missed**, 28.2 mW of it in the SRAMs (estimate) | **44.36 mW, missed** | sign-off `power` on `+test=peak` |
| static IR drop at peak draw, per rail | 2.4% | 1.46% VDD, 1.23% VSS (estimate) | the same | sign-off `ir` |
| static IR drop at 1.25 times peak, per rail | 3% | 1.85% VDD, 1.65% VSS (estimate) | the same | `make ir-full-duty` |
| scan | 8 chains, balanced within one | 8 chains of 1,162 to 1,163 flops in the order of 1.2, flushed | the same | `make scan-shift` |
| routing, DRC, LVS | clean | 0 routing violations, opens or shorts, 0 DRC violations outside the kit's own cell layouts, LVS passes | the same | sign-off `routing`, `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8% and 99.6% | the same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | the same | sign-off `mutants` |
| hand-off views against the routed block | within 2 ps | within 0.61 ps, 98 items | within 0.61 ps, 98 items | `make handoff` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, `--release`, base and change | SIGNOFF PASS, 29 checks | `signoff run` |

Power and drop rest on the SRAM figures of the specification and on typical-only SRAM views, so they are estimates. The peak run keeps the lanes 75.9% and the banks 38.0% busy (in words), and `make ir-full-duty` fills in the rest before it takes 1.25 times the power (`doc/grid.rst`). The patch's spare gates switch only with the drop events, which the peak run has none of, so power and drop at peak are those of 1.2 within 0.01 mW.

The two power targets stay missed, as after the three attempts of 1.1 aimed at them (`runs/clock-1.1.rst`); releases 1.2 and 1.3 make no further attempt.

## Building and testing

The test command is `bash .ci/run`. It took 7.5 minutes (448 s, 8 steps passed) on a clean clone of commit c71e269 with an empty HOME, on this project's 15-core build machine; the change's own source checks took 112 s of it. It runs:

- `signoff run signoff/captiva_bq.toml --only lock,design,bench,mutants,coverage`
- `make LAYOUT=eco eco-sources`, then `signoff run signoff/captiva_bq_eco.toml --only lock,design,bench,mutants,coverage`: the same on the patched RTL and testbench of the 1.3 change
- `make ci-flow`: synthesis, floorplan, grid, scan, placement with the spare cells, and the floorplan and scan check with its two bad cases
- `make equivalence-placed`: the placed netlist proved equal to the RTL
- `signoff run signoff/captiva_bq.toml --early` on the placed DEF

`make signoff` rebuilds the 1.2 base from a clean checkout to GDS and its views and signs it off as released, then builds the 1.3 change on it and signs that off, each followed by the project's own checks with their bad inputs (about 1 hour 45 minutes on 15 cores). `make handoff` builds the views of the 1.3 layout in `build/eco/handoff/` and checks them (`doc/integration.rst`).

`make` and its targets build the released 1.2 base, as they did at that release. `make LAYOUT=eco TARGET` builds and checks the 1.3 change instead, under `build/eco/`: `eco-sources` (the patched copies of the RTL and testbench), `synth`, `eco-base` (the base rebuilt and held to `runs/base-1.2.sha256`), `eco-patch-list` (the patch list derived again and held to `eco/patch.csv`), `eco` (the patched layout), `eco-layout` (the same, then every clock pin held to the base within 0.5 ps), `gds`, `views`, `checks` (with the counter proof `eco-formal` and the spare check with the patch list), `compare-gds` (the masks against 1.2), `views-against-base`, `closure-report` and `readme-picture`.

Other targets: `make bench` (every testbench run in the simulator), `make model` (the replay protocol models, needs the Debian package rumur), `make lane-synth` (one lane alone at SS), `make checks` (the project's own sign-off scripts), `make closure-report` (the worst paths of the routed block by class, and the hold buffers by mode and class), `make check-spares` (the spare cells of the routed layout, in `make checks`), `make compare-layouts COMPARE_A=... COMPARE_B=...` (two routed DEFs, cell by cell and wire by wire).

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/`, and only its SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are named in `tools/` only: `tools/README.rst` gives their versions and which step each runs. OpenROAD, OpenSTA, Verilator and KLayout do the rest. The ASAP7 platform is read from the flow installation (`FLOW_HOME`, default `/opt/orfs/flow`).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, the clock tree and its SRAM leads, timing margins, peak draw and the grid's derivations
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the guide for placing the block in the NPU
- `doc/grid.rst`: the one-page grid note
- `runs/`: the table of runs and a record of each run that decided something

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
