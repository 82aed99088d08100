# Captiva-BQ

Captiva-BQ is the ball-query grouping engine of a lidar perception NPU. It bins a tile of up to 2,048 points into a 16x16x4 grid of cubic cells, then answers each query centroid with the indices of up to 32 tile points that lie within a radius of it, in a fixed nearest-first walk over the 27 surrounding cells. It is a flat ASAP7 block signed off at two speed grades from one layout, 1.067 GHz (0.937 ns) and 1.2 GHz (0.833 ns), and comes with a compact derivative, `captiva_bq_compact`, a second layout of the same design in a 29,309 um2 outline signed off at 1.067 GHz. Each has four coordinate banks, four cell tables and two result buffers as SRAM macros, four distance lanes (`LANES` = 4, set from the first cell count), an APB register file at 100 MHz, full scan in eight chains and its own bump-fed power grid. The NPU carries four of it.

<img src="doc/images/captiva_bq_routed.png" width="600" alt="routed layout of the block">

The picture shows the routed layout of the block built after release 1.7 (`make readme-picture` on the working build, whose routed DEF and database the record run of commit 7b0f37e rebuilt to the same digests): the ten SRAM macros outlined and named, the standard cells shaded by top-level unit, the 35 spare groups as white squares, the output head's 778 registers (its two entries and the select copies) as red dots in their band on the east edge, the 3,447 SLVT logic cells as small blue dots, the clock tree's nets in black, and the signal pins on each edge. Coordinate banks stand west and east of the lanes and sequencer, cell tables at the sequencer's north and south ends and result buffers in the east corners. Stream pins are on the west edge, group pins on the east edge, and APB, scan and clock pins on the north edge. The compact derivative's routed picture, drawn the same way, is `doc/images/captiva_bq_compact_routed.png` (`doc/plan.rst`, Compact derivative).

## Status

**Released as 1.7** (commit e6c39f4, `runs/release-1.7.rst`). **Main builds new layouts of the same RTL** (Layouts after release 1.7, below): the flow now times each layout as sign-off does, trims the `clk` register spread once the layout is routed, and holds the SRAM branches' clock slew. The record run of commit 7b0f37e (`make signoff SIGNOFF_FLAGS=--record` on a clean clone with an empty HOME, whose rows are in `runs/signoff.csv`) gave **SIGNOFF PASS for `captiva_bq`, `captiva_bq_1200` and `captiva_bq_compact`, 28 checks each**, with every own check passed and every bad input failing as it must, in 106 minutes, and rebuilt both layouts with the digests of `runs/base-1.8.sha256` and `runs/base-compact-1.8.sha256` (`runs/layouts-1.8.rst`). These layouts are not released; release 1.7 stays buildable from e6c39f4.

Two targets are missed, both listed in `signoff/pending`: setup at 0.833 ns on the block, +11.6 ps against +25 ps, and the `clk` latency at SS, 231.6 ps on the block and 232.1 ps on the derivative, 10.3 and 10.8 ps above 1.3's 221.3 ps against the 10 ps allowed (within it at TT and FF). Every other target in the table is met.

## Targets and measured results

The figures are those of the layouts built after release 1.7, from the record run of commit 7b0f37e (`make signoff SIGNOFF_FLAGS=--record` on a clean clone with an empty HOME, `runs/signoff.csv`), which rebuilt both layouts with the digests of `runs/base-1.8.sha256` and `runs/base-compact-1.8.sha256`, and from the own checks of that run (`runs/layouts-1.8.rst`). Release 1.7's figures are in `runs/release-1.7.rst` and `runs/layouts-1.7.rst`.

| target | limit | derivative, `captiva_bq_compact`, 1.067 GHz | block, `captiva_bq`, 1.067 GHz | block, `captiva_bq_1200`, 1.2 GHz | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks in the record run of 7b0f37e (record not applicable while recording) | the same | the same | `signoff run` |
| die area | at most 29,500 um2 (derivative), 33,943 um2 (block); 1.3 times taller than wide within a row | 29,309 um2 (150.768 x 194.4 um) | 33,942 um2 (162.0 x 209.52 um) | the same | sign-off `placement`, `goals`; `make check-floorplan` |
| setup at SS, 5% OCV, 28 ps uncertainty | +25 ps or more, both modes | +26.5 ps (TT +109.2, FF +151.8), shift +3,923.5 ps | +114.4 ps (TT +161.9, FF +190.5), shift +3,938.0 ps | **+11.6 ps, missed** (`grp_ready` into the output head; TT +57.9, FF +86.5), shift +3,938.0 ps | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | +14 ps or more, both modes | +16.6 ps at FF, +40.5 ps at SS | +15.5 ps at FF, +30.6 ps at SS | the same | sign-off `slack` |
| Fmax at SS | reported | 910.5 ps (1.098 GHz) | 821.4 ps (1.217 GHz), the one layout | | period less the worst setup slack |
| peak power at SS | at most 44.1 mW at 1.067 GHz; reported at 1.2 GHz | **41.22 mW, met**, 28.17 mW in the SRAMs (estimate) | **41.52 mW, met**, 28.17 mW in the SRAMs (estimate) | 46.64 mW, 31.69 mW in the SRAMs (estimate) | sign-off `power` on `+test=peak` |
| clock network power at peak, SS | at most 4.02 mW at 1.067 GHz; reported at 1.2 GHz | **3.77 mW, met** | **3.52 mW, met** | 3.95 mW | sign-off `power` on `+test=peak` |
| leakage at SS | reported | 0.263 mW | 0.481 mW | the same | sign-off `power` |
| power in the sustained workload | reported | 41.63 mW (simulated on the routed netlist) | 41.96 mW | not run | `make power-census` |
| static IR drop at peak draw, per rail | 2.4% | 1.39% VDD, 1.24% VSS (estimate) | 1.27% VDD, 1.44% VSS (estimate) | 1.42% VDD, 1.62% VSS (estimate) | sign-off `ir` |
| static IR drop at 1.25 times peak, per rail | 3%, six bumps a rail | 1.75% VDD, 1.55% VSS (estimate), 6 bumps a rail | 1.97% VDD, 1.82% VSS (estimate), 6 bumps a rail | 2.21% VDD, 2.04% VSS (estimate) | `make ir-full-duty` |
| `clk` and `apb_pclk` latency | `clk` within 10 ps of 1.3's (221.3, 169.9, 141.3 ps) | `clk` **232.1 ps at SS, missed** (10.8 ps above), 175.3 at TT, 144.1 at FF; `apb_pclk` 230.9, 161.5, 121.7 ps | `clk` **231.6 ps at SS, missed** (10.3 ps above), 176.7 at TT, 146.1 at FF; `apb_pclk` 232.8, 162.7, 122.5 ps | the same, **missed at SS** | sign-off `clocks` (mean arrival by corner) |
| `clk` register mean insertion at SS | 270 ps or less, spread at most 20.9 ps | 251.5 ps, spread 19.8 ps | 250.9 ps, spread 19.7 ps | the same | `make clock-report` |
| clock path slew | 75 ps at every corner and mode, 5 ps under it at SS | 60.1 ps at SS, 55.8 at TT and 56.7 at FF (`sram_trunk_buffer_south/A`) | 62.4 ps at SS, 50.8 at TT and 47.1 at FF | the same | `make clock-report` |
| SRAM clock leads at SS | within 15 ps of each derived lead | within -6.2 to +9.4 ps of the derivative's leads | within -4.7 to -0.1 ps | the same | `make clock-report` |
| port registers against the mean clock arrival | within 5% of the period | 11.7 ps (limit 46.85 ps) | 11.2 ps (limit 46.85 ps) | 11.2 ps (limit 41.65 ps) | sign-off `clocks` |
| SLVT share | at most 25% of instances at every stage | 2.1% routed (1,225 cells); at most 4.0%, at synthesis | 5.5% routed (3,447 cells); at most 9.1%, at synthesis | the same | `make slvt-share`, `make slvt-stages` |
| cells | about 50,000, at most 100,000 | 52,714 at synthesis, 59,002 placed | 55,827 at synthesis, 62,708 placed | the same | sign-off `size`, `placement` |
| cell area; row fill placed | reported | 8,771 um2; 71.4% of 12,286 um2 of rows | 8,993 um2; 53.9% of 16,688 um2 | the same | sign-off `placement`; the flow's row fill |
| decaps | reported | 2,631 um2, 9.5% of the core | 6,580 um2, 20.3% of the core | the same | the flow's decap report |
| hold buffers | reported | 1,709: 324 for scan shift alone | 1,604: 831 for scan shift alone | the same | `make closure-report` |
| spare cells | at least 1% of the placed cells, every cell within 30 um of a whole group | 720 in 30 groups (1.22% of the routed cells), worst 28.4 um | 840 in 35 groups (1.34%), worst 24.6 um | the same | `make check-spares` |
| exact rebuild | two clean builds give the same routed database | `bfd52316...`, `c581ae8e...` (`runs/base-compact-1.8.sha256`) | `a10aebe1...`, `5fece06b...` (`runs/base-1.8.sha256`) | the same | `make base-digests` |
| LEF abstract | the block's is 1.3's | its own, 150.768 x 194.4 um, equal to 1.6's | 1.3's file (`76b09753...`) | the same | `make lef-against-1.3` |
| scan | 8 chains, balanced within one | 8 chains of 1,271 to 1,272 flops in clock order, flushed | the same | the same | `make scan-shift`, `check-floorplan-final` |
| throughput, 512 centroids on a dense tile | at most 9,216 cycles with 4 lanes | 5,396 cycles | the same | the same | sign-off `bench`, `goals` |
| routing, DRC, LVS | clean | 0 routing violations, opens or shorts, 0 DRC violations outside the kit's own cell layouts, LVS passes | the same | the same | sign-off `routing`, `drc`, `lvs` |
| coverage; mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.8% and 99.6%; 30 of 30, 18 of 20 | the same | the same | sign-off `coverage`, `mutants` |
| hand-off views against the routed block | within 2 ps | within 0.65 ps, 101 items | within 0.65 ps, 101 items | within 0.65 ps, 101 items | `make handoff` |

The hold buffer census and the sustained workload's power come from `make closure-report` and `make power-census` in the record run's checkout of commit 7b0f37e, on its build, after the run.

Power and drop rest on the SRAM figures of the specification and on typical-only SRAM views, so they are estimates. The peak run keeps the lanes 75.9% and the banks 38.0% busy (in words), and `make ir-full-duty` fills in the rest before it takes 1.25 times the power (`doc/grid.rst`).

## Building and testing

The test command is `bash .ci/run`. It took 9.5 minutes (572 s, 14 steps passed) on a clean clone of commit c7669e1 with an empty HOME, on this project's 15-core build machine, with the two layouts' legs side by side (921 s on commit 8545852 of release 1.6). It runs:

- `signoff run signoff/captiva_bq.toml --only lock,design,bench,mutants,coverage`
- `make counter-proof counter-proof-bad-input gate-proof gate-proof-bad-input`: the proofs of the status counters and of the clock gates, each seen to fail on its bad input
- `make design-grades design-grades-bad-input`: the 1.2 GHz grade's design file against `design.json`
- `make bumps-bad-input`: the bump script on a core too small for six bumps a rail, which must fail
- two legs side by side, one for each layout:
  - `make ci-flow` and `make ci-flow OUTLINE=compact`: synthesis, floorplan, grid, scan and placement with the spare cells, the floorplan and scan check, and each outline's bad cases (the block's two; the derivative's own case and the block's rule on the derivative's layout)
  - `make equivalence-placed` for each layout: the placed netlist proved equal to the RTL
  - `signoff run ... --early` on each placed DEF: `captiva_bq` and `captiva_bq_1200` on the block's, `captiva_bq_compact` on the derivative's
  - `make check-floorplan` for each layout, on the placement's chain order

`make signoff` builds both layouts from a clean checkout to GDS and their views, side by side, signs the configurations off two at a time (`captiva_bq` beside `captiva_bq_compact`, then `captiva_bq_1200`, because three side by side take more than the build machine's 47 GB) and runs each layout's own checks with their bad inputs (106 minutes in the record run of 7b0f37e, whose block ECO takes three rounds; 85 minutes with `make handoff` in the 1.7 release run). `make handoff` builds the views of both layouts in `build/handoff/` and `build/compact/handoff/` and checks them (`doc/integration.rst`). Any layout target takes `OUTLINE=compact` for the derivative.

Other targets: `make bench` (every testbench run in the simulator), `make gate-duty` (each clock gate's share of the clock edges at peak and in the workload, with every SRAM gate held to its rule), `make table-contest` (every table contest of the sequencer against the arbitration rules), `make model` (the replay protocol models, needs the Debian package rumur), `make lane-synth` (one lane alone at SS), `make speed-classes` (the worst setup path of each path class at a stage, `CLASSES_PARASITICS=spef` with `CLASSES_SPEF` on the routed layout), `make checks` (the project's own sign-off scripts and proofs), `make closure-report` (the worst paths of the routed block by class, the hold buffers by mode and class, and the clock gates' enables), `make power-census` (peak and workload power by class, from a sign-off power run of the same layout), `make check-spares` (the spare cells of the routed layout, in `make checks`), `make compare-layouts COMPARE_A=... COMPARE_B=...` (two routed DEFs, cell by cell and wire by wire). For a change in metal alone on this base: `make base-digests`, `compare-gds`, `clock-pins-compare`, `check-spares SPARES_PATCH=...` and `views-against-release` (`doc/plan.rst`, Metal-only changes).

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/`, and only its SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are named in `tools/` only: `tools/README.rst` gives their versions and which step each runs. OpenROAD, OpenSTA, Verilator and KLayout do the rest; OpenROAD also extracts the parasitics that the layout's own timing reads, because the router's extraction disagreed with sign-off's (`tools/README.rst`, Extraction). The ASAP7 platform is read from the flow installation (`FLOW_HOME`, default `/opt/orfs/flow`).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, the clock tree and its SRAM leads, timing margins, peak draw and the grid's derivations
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the guide for placing the block in the NPU
- `doc/grid.rst`: the one-page grid note
- `runs/`: the table of runs and a record of each run that decided something

## Layouts after release 1.7

Main builds new layouts of release 1.7's RTL, floorplans, pins, bumps, grid and SRAM leads, with the flow below (`runs/layouts-1.8.rst`, `doc/plan.rst` Clock tree and Timing margins, `doc/integration.rst` Changes since release 1.7). They are not released. Their record run is that of commit 7b0f37e, and their digests are in `runs/base-1.8.sha256` and `runs/base-compact-1.8.sha256`.

- The flow times each layout as sign-off does. Each mode is timed at each corner in a mode of its own, whose constraints are read after the stage's parasitics, so the port delays count from the register that sign-off's session of that corner takes; and the route stage's report, the ECO and the hand-off views read a SPEF that OpenROAD extracts with the kit's via resistances, equal to sign-off's (`tools/README.rst`, Extraction).
- The route stage brings the `clk` register spread to 20.0 ps once the layout is routed and extracted, by the flavour of the cells that drive the earliest and the latest registers (three leaves on the block, none on the derivative).
- An SRAM branch buffer steps up while its loads see more than 68 ps of slew, and no lead step takes one below that.
- The ECO repairs in rounds, at most four. Its hold leftovers take each endpoint's worst path afresh, check a delay cell's setup through the driver of its net, may also move the endpoint's flop to another flavour or size, and may leave 7 ps of setup at 0.833 ns for hold, where the `grp_ready` paths into the output head hold both the worst setup and the worst hold at FF.
- The hand-off SPEF is OpenROAD's extraction, in which an input port that drives nothing has no net; the view check reads such a port by its net.

Open or listed:

- Setup at 0.833 ns on the block misses +25 ps: +11.6 ps on `grp_ready` into the output head (`signoff/pending`).
- The `clk` latency at SS misses 1.3's 221.3 ps within 10 ps: 231.6 ps on the block and 232.1 ps on the derivative. No step of the flow aims at the mean insertion, and the tree builder's buffer mix follows the placement (`signoff/pending`).
- As at 1.7: `scan_en` timed in no mode, SRAM views typical only, SRAM leads judged at SS only, the peak run's 75.9% lane duty scaled for the drop at 1.25 times peak, no dynamic drop, no capture mode, no antenna rules, sign-off two configurations at a time, mutants 18 of 20 control with the same two survivors, and sign-off's `rtl` check resting 177 (block) and 183 (derivative) of 32,181 compare points on 20,000 random cycles, not a full proof.
- The ECO reads its port delays' reference registers before its edits, and sign-off chose other registers of nearly the same arrival on the final layout: the ECO read setup at 0.833 ns at +10.4 ps where sign-off read +11.6 ps (the same +15.5 ps of hold at FF). A flop of another size that the ECO takes for hold is judged on the wires from before its move, with 10 ps of setup kept for that (`runs/layouts-1.8.rst`, Open).
- No release run has been made of these layouts.

## Release 1.7

Release 1.7 is commit e6c39f4, signed off for all three configurations by its release run (`runs/release-1.7.rst`, `runs/layouts-1.7.rst`, `doc/integration.rst` Changes in release 1.7). Its layouts are those of commit 64a70f2, whose record run wrote the rows of `runs/signoff.csv` as it stands at e6c39f4, and the digests of their routed DEFs and databases are in `runs/base-1.7.sha256` and `runs/base-compact-1.7.sha256` for the next metal-only change. Release 1.6 stays buildable from commit df4e486.

- `pt_ready`, `qry_ready` and `apb_pready` are masked with the synchronised reset of their domain, so no point, centroid or APB transfer completes at an edge at which the reset already clears the logic behind the port. Each leaves through its flop and one gate (`doc/interface.rst`, Clocks and resets). The second part of `+test=resets` offers points, centroids and APB transfers through each reset at six phases of the pin and fails on the earlier RTL.
- Both layouts are built again from that RTL with the same floorplans, pins, bumps, grid and SRAM leads (`runs/layouts-1.7.rst`, digests in `runs/base-1.7.sha256` and `runs/base-compact-1.7.sha256`). The block's LEF abstract is still 1.3's file and the derivative's equals 1.6's. Flow steps changed on the way: the routed ECO delays each endpoint that hold repair leaves under its margin on its own, ahead of the pin where the hold path enters its last gate (the block's `grp_ready` paths into the output head had +5.0 ps of hold at FF), moves that gate to a slower flavour where no delay cell keeps 10 ps of setup (`spare_valid`, +13.9 to +14.7 ps of hold at FF), and repairs setup once more when a reroute takes it under 10 ps; the spare step adds a group beside a cell left beyond 30 um of every whole group (the derivative needed one), and gives a group to a unit only where a cell named for that unit lies within 23 um of it, because `make check-spares` attributes the renamed cells again on the routed netlist (the block's first build put a lane 2 group 58.2 um from any lane 2 cell that the check found, and that build was replaced).
- The hand-off notes give the new layouts' figures for each grade: the grid note's drop and maps at both grades and on the derivative, and the integration guide's clocks, port registers, timing at the top, power and scan chains.
- `make signoff` stamps shared targets through a file of each shell's own, since both layouts build side by side, and the placed equivalence and layout comparison keep a folder for each layout.
- Release 1.3's metal-only change (its RTL and bench patches, patch list and scripts) is kept in `eco/`, outside the build and CI; it runs at commit 24f3dfc (`eco/README.rst`).

Open or listed at this release:

- The targets missed on the 1.7 layouts (`runs/layouts-1.7.rst`), met again by the layouts after 1.7 (above). The derivative's setup path runs from `pt_valid` into the binning table logic through its input's hold buffer, and the flow's timer reads it 12 ps better than sign-off, because its port delay's reference register and its extraction differ from sign-off's, so the ECO never saw it. On the block at 0.833 ns the worst setup path is now `grp_ready` into `spare_valid`, whose last gate the ECO slowed for hold (+11.6 ps before that step on the working build).
- `scan_en` is timed in no mode. The constraints hold it at 0 in `func` and at 1 in `shift`, so its own paths are never checked, and the tester must switch it only while the clocks are stopped (`doc/integration.rst`, Port budgets).
- As in 1.6: SRAM views typical only, SRAM leads judged at SS only, the peak run's 75.9% lane duty scaled for the drop at 1.25 times peak, no dynamic drop, no capture mode, no antenna rules, and sign-off runs two configurations at a time. Sign-off's `mutants` check catches 18 of 20 control mutants on both layouts, with the same two survivors, which `make gate-duty` and `make table-contest` answer. Its `rtl` check proves 10,007 of the block's 10,180 register next states equal to the RTL and 9,999 of the derivative's, and finds the rest equal in 64 random runs of 20,000 cycles, not by proof.

## Release 1.6

Release 1.6 adds `captiva_bq_compact`, a derivative in a compact outline for NPU floorplans with less room: the same RTL, testbench, ports, modes, port budgets and limits, at the 1.067 GHz grade alone, in a die of 150.768 x 194.4 um (29,309 um2, 1.289 times taller than wide). The block of 1.5 (`captiva_bq` and `captiva_bq_1200`) stays as it is. Release 1.6 is commit df4e486, signed off for all three configurations by its release run (`runs/release-1.6.rst`, `runs/compact-1.6.rst`, `runs/closure-compact-1.6.rst`, `doc/plan.rst` Compact derivative, `doc/grid.rst`, `doc/integration.rst` Changes in release 1.6, `doc/design_review.rst` rows H1 to H5):

- One set of scripts builds both layouts, each in a build folder of its own: `make OUTLINE=compact` works in `build/compact/`, and each outline's settings stand in `flow/outline_block.tcl` and `flow/outline_compact.tcl`. The floorplan derives the macro columns from the core, the macro sizes and four column widths, and every stage reports the row area and the row fill, split by column. A clean build of the block gives 1.5's routed DEF and database (`make base-digests`).
- The outline is sized from row area (H1): 12,286 um2 of rows in a 27,837 um2 core, filled 59.9% at synthesis and 70.8% in the final layout, against the block's 45.3% and 53.9%. A trial through global route judged it first: no overflow, every path class at +25.5 ps or better, and a congestion map from the router's guides (`make congestion-picture`). The width comes off the west strip (8.208 um) and the centre column (3.024 um). A first layout that took 5.184 um from the west bank-to-table gap left no rows for the SRAM clock gates there and failed the clock report; the gap now keeps 3.79 um of rows.
- The derivative is synthesized at 0.937 ns (52,883 cells, 3.9% SLVT) and its netlist proved equal to the RTL. Its SRAM leads are derived again from the trial (`flow/sram_leads_compact.csv`), and the ECO steps them to within 10 ps.
- Its pins are the block's, spread along its edges by `scripts/spread_pins.py`, and it has its own LEF abstract; the block's stays 1.3's. The bumps are counted from the core and the footprint, three columns and four rows on both outlines, and `make bumps-bad-input` shows the script failing on a core too small for six bumps a rail (H2).
- `signoff/captiva_bq_compact.toml` includes the locked `captiva_bq_compact.limits.toml` (die area goal 29,500 um2) and reads the derivative's build; the three configurations share `signoff/captiva_bq.design.toml`. `make signoff` builds both layouts side by side at their pinned thread counts (8 and 6), signs the three configurations off side by side and runs each layout's checks (H3); `make handoff` builds and checks the views of both layouts.
- The floorplan and scan check holds each outline to its own rules, with the derivative's bad cases and the block's rule failing on the derivative's layout (H5). CI runs the derivative's leg beside the block's (H4).
- Each mode's hand-off constraints are now written in a session of their own, which the derivative's view check needed; the block's `shift` SDCs name the same reference registers as its `func` SDCs.

Open or listed at this release:

- The derivative's `clk` register spread at SS is 23.7 ps against the 20.9 ps bound (mean insertion 251.3 ps), between the output head's registers at the east edge and the sequencer's in the centre column. Three attempts missed it: rows for the SRAM clock gates (43.5 to 23.7 ps), the ECO's lead tolerance (22.3 ps on a trial), and the tree builder's skew bound at 20 ps (21.5 ps, but the mean insertion rose to 275.0 ps, over its bound). It stands in `signoff/pending`.
- The derivative keeps +26.1 ps of setup and +15.0 ps of hold at FF, 1.1 and 1.0 ps over the targets.
- Setup at 0.833 ns on the block stays at +6.5 ps against +25 ps (Release 1.5).
- The derivative's group outputs drive the table's largest loads more slowly than the block's (`clk` to `grp_data[61]` 730.3 against 493.3 ps at 92 fF and SS), since it is repaired at 0.937 ns; within the SDC's 5 fF load every arc meets its budget.
- The sustained workload draws 0.42 mW more than the peak run on the derivative, as on the block.
- As for the block: SRAM views typical only, SRAM leads judged at SS only, the peak run's 75.9% lane duty scaled for the drop at 1.25 times peak, no dynamic drop, no capture mode, no antenna rules. Sign-off's `mutants` check catches 18 of 20 control mutants on both layouts, with the same two survivors, which `make gate-duty` and `make table-contest` answer. Its `equiv` check proves every compare point of the derivative, and rests 173 of the block's on random simulation, as in 1.5.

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
- The layout change rewires 48 spare cells of four groups by the patch list `eco/patch.csv`, which `eco/derive_patch.py` derives from the 1.2 netlist (the change's scripts and patches stay in `eco/`, outside the build and CI, and run at commit 24f3dfc: `eco/README.rst`), and routes the 98 nets whose pins change on M2 to M6, with every other wire of 1.2 held. Sign-off's `frozen` check finds no cell added, removed, moved or resized and M7 to M9 unchanged; the merged GDS differs from 1.2's on M2 to M6 and V1 to V5 only; every clock pin lies within 0.25 ps of 1.2's.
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
