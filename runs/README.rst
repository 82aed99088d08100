Captiva-BQ runs
===============

Every run that reached a stage is a row here. WNS and TNS are setup slack at
SS with 5% OCV and 28 ps uncertainty, in ps; hold is the worst hold slack at
FF; overflow is the global router's; DRC is the router's violation count;
area is standard cell area in um2 (macros add 9,914.5 um2). A dash means that
the stage did not produce the figure. Figures marked (flow) are the flow's own,
on its extraction after the ECO, where sign-off did not run; its area there
is the router's design area less the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - first synthesis, ``LANES`` = 8
     - c12d561
     - synthesis
     - +29 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 7,495
   * - first placement, ``LANES`` = 8
     - c12d561
     - global placement
     - +36.7
     - 0
     - \-
     - 0 (trial route)
     - \-
     - 8,881
   * - synthesis, ``LANES`` = 4
     - 448122a
     - synthesis
     - +30 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 6,749
   * - placement, ``LANES`` = 4
     - 448122a
     - global placement
     - +25.8
     - 0
     - \-
     - \-
     - \-
     - 8,031

   * - tree and routing trials, ``LANES`` = 8
     - c12d561 with the flow in progress
     - detailed route
     - +21.6 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - \-
   * - full flow, ``LANES`` = 4
     - c634426
     - detailed route, GDS
     - +14.8 (extracted), +23.7 (sign-off)
     - 0
     - +6.9 (extracted), +6.6 (sign-off)
     - 0
     - 0
     - 7,884

   * - first whole sign-off
     - 6fb6e7f
     - sign-off, SIGNOFF FAIL (crossings, record)
     - +23.7
     - 0
     - +6.6
     - 0
     - 0
     - 7,884

   * - ``make signoff``, clean checkout
     - afb14b5
     - sign-off, SIGNOFF OPEN (goals)
     - +16.9
     - 0
     - +8.4
     - 0
     - 0
     - 7,932

   * - closing ``make signoff --record``, clean checkout
     - 91b962f
     - sign-off, SIGNOFF PASS
     - +16.9
     - 0
     - +8.4
     - 0
     - 0
     - 7,932

   * - release 1.0, ``make signoff --release`` and ``make handoff``
     - c285c0e
     - sign-off and hand-off, SIGNOFF PASS
     - +16.9
     - 0
     - +8.4
     - 0
     - 0
     - 7,932

   * - rebuild of release 1.0, ``make signoff`` on a clean checkout, the 1.0 baseline of the clock rework
     - c285c0e
     - sign-off, SIGNOFF PASS
     - +16.9
     - 0
     - +8.4
     - 0
     - 0
     - 7,932

   * - clock rework, attempt 1: SRAM branches on the register tree's early nets
     - b8dbd58 with the flow in progress
     - ECO
     - +38.4 (flow)
     - 0
     - +19.8 (flow)
     - 0
     - 0
     - 8,400 (flow)

   * - clock rework, attempt 2: two SRAM trunks on the root's net
     - b8dbd58 with the flow in progress
     - ECO
     - +36.8 (flow)
     - 0
     - +20.1 (flow)
     - 0
     - 0
     - \-

   * - clock rework, attempt 3: gates at their pins, root taps, ECO lead rounds, write-hold floor 20 ps
     - b8dbd58 with the flow in progress
     - ECO, sign-off ``slack`` and ``power``
     - +47.0
     - 0
     - +18.6
     - 0
     - 0
     - 8,389 (flow)

   * - clock rework, attempt 4: power recovery, ``BUFx2`` pads, hold margins 16 and 15 ps
     - b8dbd58 with the flow in progress
     - ECO, sign-off ``slack`` and ``power``
     - +40.9
     - 0
     - +17.8
     - 0
     - 0
     - 8,367 (flow)

   * - clock rework, attempt 5: pads beyond the branch sizes, eight ECO rounds
     - 8222375 with the flow in progress
     - ECO, sign-off ``slack`` and ``power``
     - +44.2
     - 0
     - +17.6
     - 0
     - 0
     - 8,367 (flow)

   * - clock rework, ``BUFx24`` root
     - d231021
     - ECO
     - +39.5 (flow)
     - 0
     - +17.9 (flow)
     - 0
     - 0
     - 8,387 (flow)

   * - clock rework, branch sizes down to ``BUFx2``, ``BUFx12f`` trunks
     - d1104db
     - ECO
     - +37.3 (flow)
     - 0
     - +18.1 (flow)
     - 0
     - 0
     - 8,388 (flow)

   * - release 1.1 record run, ``make signoff --record``, clean checkout
     - d1104db
     - sign-off, SIGNOFF PASS
     - +42.8
     - 0
     - +17.9
     - 0
     - 0
     - 8,031

   * - release 1.1, ``make signoff --release`` and ``make handoff``
     - d743c55
     - sign-off, SIGNOFF PASS, hand-off
     - +42.8
     - 0
     - +17.9
     - 0
     - 0
     - 8,031

   * - spares at placement on the 1.1 floorplan
     - 85c5a85 with the flow in progress
     - placement, stopped at the spare distance
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - spares and decaps, slivers dropped
     - 3ecb356
     - sign-off, SIGNOFF PASS
     - +41.1
     - 0
     - +15.6
     - 0
     - 0
     - 8,094

   * - spare groups only to units within 30 um
     - d3ee7ef
     - ECO
     - +36.2 (flow)
     - 0
     - +15.7 (flow)
     - 0
     - 0
     - \-

   * - release 1.2 record run, ``make signoff --record``, clean checkout
     - 0a48487
     - sign-off, SIGNOFF PASS
     - +41.0
     - 0
     - +15.4
     - 0
     - 0
     - 8,093

   * - release run on the 1.2 layout, ``make signoff --release`` and ``make handoff``
     - 2c9193d
     - sign-off, SIGNOFF PASS, hand-off
     - +41.0
     - 0
     - +15.4
     - 0
     - 0
     - 8,093

   * - release 1.2, ``make signoff --release`` and ``make handoff``
     - 6e50979
     - sign-off, SIGNOFF PASS, hand-off
     - +41.0
     - 0
     - +15.4
     - 0
     - 0
     - 8,093

   * - 1.3 patch, event gated at the start of the carry chain
     - 888d339
     - change's layout, sign-off ``slack``
     - -177.4
     - -593.4
     - +15.4
     - \-
     - 0
     - 8,093

   * - 1.3 patch, fast carry into bit 9 from the positive carry net
     - working tree on b70c24a
     - change's layout, sign-off ``slack``
     - -19.7
     - -35.1
     - +15.4
     - \-
     - 0
     - 8,093

   * - 1.3 patch, fast carry for both polarities
     - e17ea40
     - change's layout, sign-off, SIGNOFF FAIL (record: no row yet)
     - +40.1
     - 0
     - +15.4
     - \-
     - 0
     - 8,093

   * - release 1.3 record run, ``make signoff --record``, clean checkout
     - d25ba63
     - sign-off of base and change, SIGNOFF PASS
     - +40.1
     - 0
     - +15.4
     - \-
     - 0
     - 8,093

   * - release 1.3, ``make signoff --release`` and ``make handoff``
     - 24f3dfc
     - sign-off of base and change, SIGNOFF PASS, hand-off
     - +40.1
     - 0
     - +15.4
     - \-
     - 0
     - 8,093

   * - 1.4, the 1.3 RTL on the 1.4 flow without levers
     - b4e42f3
     - routed, sign-off ``timing,power,clocks``
     - +41.1
     - 0
     - +14.8
     - \-
     - \-
     - \-

   * - 1.4, scan order alone (1.3 RTL)
     - working tree on 4bad228
     - routed, sign-off ``slack`` and ``power``
     - +32.6
     - 0
     - +16.1
     - \-
     - \-
     - \-

   * - 1.4, leakage recovery alone (1.3 RTL)
     - working tree on 4bad228
     - routed, sign-off ``timing,power``
     - +32.1
     - 0
     - +16.2
     - \-
     - \-
     - \-

   * - 1.4, clock gating alone
     - working tree on d3be25a
     - routed, sign-off ``power``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - 1.4, clock gating and scan order
     - d3be25a
     - routed, sign-off ``timing,power,clocks``
     - +45.0
     - 0
     - +15.2
     - \-
     - \-
     - \-

   * - 1.4, all three levers
     - ddf969b
     - routed, sign-off ``timing,power,clocks``
     - +34.1
     - 0
     - +15.3
     - \-
     - \-
     - 8,037

   * - release 1.4 record run, ``make signoff --record``, clean checkout
     - a5e4a4c
     - sign-off, SIGNOFF PASS
     - +34.1
     - 0
     - +15.3
     - \-
     - 0
     - 8,037

   * - release 1.4, ``make signoff --release`` and ``make handoff``
     - 914d861
     - sign-off, SIGNOFF PASS, hand-off
     - +34.1
     - 0
     - +15.3
     - \-
     - 0
     - 8,037
   * - 1.5 trial, 1.4 RTL at 0.833 ns, SLVT allowed
     - c6d284b
     - detailed route, no ECO
     - +5.5 (flow)
     - 0
     - +8.5 (flow)
     - 0
     - 0
     - 8,394
   * - 1.5, lanes and SRAM logic, 1.4 head
     - 01f727a
     - ECO
     - +6.6 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - 9,127
   * - 1.5, all three RTL changes, ``signoff --only slack,clocks,power,ir,electrical``
     - 1e23bd2
     - ECO, sign-off subset
     - +17.3
     - 0
     - +13.5
     - 0
     - 0
     - 9,358 (flow)
   * - 1.5, SRAM branch repeaters from 75 um, ``signoff --only slack``
     - 2825942
     - ECO, sign-off subset
     - +5.6
     - 0
     - +13.2
     - 0
     - 0
     - 9,350 (flow)
   * - 1.5, scan inputs under the hold margin buffered in the ECO, ``signoff --only slack``
     - 7c0c29a
     - ECO, sign-off subset
     - +6.5
     - 0
     - +14.5
     - 0
     - 0
     - 9,350 (flow)
   * - release 1.5 record run, ``make signoff --record``, clean checkout, both grades
     - 3488465
     - sign-off, SIGNOFF PASS for both; the own check ``compare-gds-bad-input`` failed
     - +6.5 at 0.833 ns, +102.8 at 0.937 ns
     - 0
     - +14.5
     - \-
     - 0
     - 8,991
   * - release 1.5, ``make signoff --release`` and ``make handoff``, both grades
     - f68ccc0
     - sign-off, SIGNOFF PASS for both, hand-off
     - +6.5 at 0.833 ns, +102.8 at 0.937 ns
     - 0
     - +14.5
     - \-
     - 0
     - 8,991
   * - 1.6 derivative trial, block's SRAM leads (flow)
     - d2837de with the block's leads
     - global route, then the detailed route
     - +27.5 at global route, +25.7 routed (flow)
     - 0
     - +8.9 routed (flow)
     - 0
     - 0
     - 8,671
   * - 1.6 derivative, first floorplan, derived leads, ``signoff`` working run
     - d2837de
     - sign-off, all but ``record`` passed; the clock report failed (slew 118.2 ps, spread 43.5 ps)
     - +29.4
     - 0
     - +15.4
     - 0
     - 0
     - 8,671
   * - 1.6 derivative, rows in the west gap (3.36 um), trial
     - cbaf134 with the west strip at 19.008 um
     - global route, ECO (flow)
     - +23.8 at global route (flow)
     - \-
     - +15.3 (flow)
     - 0
     - 0
     - \-
   * - 1.6 derivative, rows in the west gap (3.79 um), ECO lead tolerance 8 ps, ``signoff --only slack,clocks``
     - cbaf134 with the west strip at 18.576 um
     - sign-off timing
     - +10.4
     - 0
     - +15.7
     - 0
     - 0
     - \-
   * - 1.6 derivative, ECO lead tolerance 10 ps, ``signoff`` working run
     - 94046e0
     - sign-off, all but ``record`` passed; spread 23.7 ps
     - +26.1
     - 0
     - +15.0
     - 0
     - 0
     - 8,700
   * - 1.6 derivative, tree builder's skew bound at 20 ps, trial (flow)
     - 94046e0 with ``-max_skew 20``
     - ECO, clock report at SS (spread 21.5 ps, mean 275.0 ps)
     - +25.6 (flow)
     - 0
     - +15.9 (flow)
     - 0
     - 0
     - \-
   * - release 1.6 record run, ``make signoff --record``, clean clone, three configurations two at a time
     - 8545852
     - sign-off: SIGNOFF PASS for ``captiva_bq`` and ``captiva_bq_compact``; ``captiva_bq_1200`` and the own checks not finished when the run was stopped
     - +26.1 (derivative), +102.8 (block at 0.937 ns)
     - 0
     - +15.0 (derivative), +14.5 (block)
     - \-
     - 0
     - 8,700 (derivative), 8,991 (block)
   * - release 1.6 release run, first attempt, clean clone
     - 62535b1
     - stopped at the SRAM views: the two layouts' legs stamped them at once (``release-1.6.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release 1.6 release run, ``make signoff --release`` and ``make handoff``, clean clone
     - df4e486
     - sign-off: SIGNOFF PASS for all three configurations, 29 checks each; own checks passed
     - +26.1 (derivative), +102.8 (block at 0.937 ns), +6.5 (block at 0.833 ns)
     - 0
     - +15.0 (derivative), +14.5 (block)
     - \-
     - 0
     - 8,700 (derivative), 8,991 (block)
   * - masked-ready RTL, block, first layout (flow)
     - 9cef1ce
     - ECO
     - +15.5 (0.833 ns)
     - 0
     - +5.4 (flow, ``read_odd[32]`` from ``grp_ready``)
     - 0
     - 0
     - 9,014 (flow)
   * - masked-ready RTL, derivative, first placement
     - 9cef1ce
     - placement: stopped in the spare step, a cell 30.9 um from every whole group
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - masked-ready RTL, block, ECO delays each hold endpoint, setup floor 10 ps (flow)
     - 5d5f261
     - ECO
     - +8.1 (0.833 ns)
     - 0
     - +14.6 (flow)
     - 0
     - 0
     - 9,015 (flow)
   * - masked-ready RTL, derivative, spare group added, second ECO round (flow)
     - 5d5f261
     - ECO
     - +26.9
     - 0
     - +16.9 (flow)
     - 0
     - 0
     - 8,790 (flow)
   * - masked-ready RTL, block, ``signoff --only timing`` at 1.2 GHz
     - 5d5f261
     - sign-off timing: PARTIAL, 8 passed
     - +12.8 (0.833 ns)
     - 0
     - +14.4
     - \-
     - \-
     - \-
   * - masked-ready RTL, record run, first attempt, clean clone
     - 8167c27
     - stopped in the layouts: CI's design check allows a bench twelve runs, and the new run was the thirteenth
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - masked-ready RTL, record run, ``make signoff --record``, clean clone, three configurations
     - 7ea533b
     - sign-off: SIGNOFF PASS for all three, 28 checks each; ``check-spares`` failed on the block (``layouts-1.7.rst``)
     - +109.8 (block at 0.937 ns), +12.8 (block at 0.833 ns), +23.1 (derivative)
     - 0
     - +14.4 (block), +16.7 (derivative)
     - \-
     - 0
     - 9,015 (block), 8,790 (derivative)
   * - masked-ready RTL, block, spare groups named on named cells (flow; the derivative's layout unchanged)
     - 65b3153
     - ECO; ``check-spares`` PASS; sign-off ``--only slack,clocks,electrical,power,ir`` at 1.2 GHz: PARTIAL, 5 passed
     - +11.6 (0.833 ns)
     - 0
     - +13.9 (``spare_valid`` from ``grp_ready``)
     - \-
     - 0
     - 9,015 (flow)
   * - masked-ready RTL, block, ECO's slower flavour for hold endpoints that no delay cell mends
     - a4b6c8c
     - sign-off ``--only slack,clocks,electrical`` at 1.2 GHz: PARTIAL, 3 passed
     - +10.5 (0.833 ns)
     - 0
     - +14.7
     - \-
     - 0
     - 9,015 (flow)
   * - masked-ready RTL, record run, ``make signoff --record``, clean clone, three configurations
     - 64a70f2
     - sign-off: SIGNOFF PASS for all three, 28 checks each; every own check passed, ``make signoff`` exit 0, 77.5 min (``layouts-1.7.rst``)
     - +110.7 (block at 0.937 ns), +10.5 (block at 0.833 ns), +23.1 (derivative)
     - 0
     - +14.7 (block), +16.7 (derivative)
     - \-
     - 0
     - 9,015 (block), 8,790 (derivative)
   * - release 1.7, ``make signoff --release`` and ``make handoff``, clean clone, three configurations
     - e6c39f4
     - sign-off: SIGNOFF PASS for all three, 29 checks each, record 25 of 25; every own check passed; 85 min (``release-1.7.rst``)
     - +110.7 (block at 0.937 ns), +10.5 (block at 0.833 ns), +23.1 (derivative)
     - 0
     - +14.7 (block), +16.7 (derivative)
     - \-
     - 0
     - 9,015 (block), 8,790 (derivative)
   * - after 1.7, block, ECO on sign-off's parasitics, spread trimmed in the ECO (flow; replaced)
     - uncommitted, before 29d5838
     - sign-off ``--only slack,clocks,electrical`` at 1.2 GHz: PARTIAL, 3 passed; hold at FF +13.2, under the +14 ps target, the ECO's reference register at FF not sign-off's
     - +12.7 (0.833 ns)
     - 0
     - +13.2
     - \-
     - 0
     - \-
   * - after 1.7, block, hold leftovers with the flop's flavours and sizes, spread trimmed by the route stage (flow)
     - 29d5838
     - sign-off ``--only slack,clocks,electrical`` at 1.2 GHz: PARTIAL, 3 passed
     - +11.6 (0.833 ns)
     - 0
     - +15.5
     - \-
     - 0
     - 8,993 (flow)
   * - after 1.7, derivative, ECO on sign-off's parasitics, SRAM branch slew held (flow)
     - 29d5838
     - sign-off ``--only slack,clocks,electrical``: PARTIAL, 3 passed
     - +26.5
     - 0
     - +16.6
     - \-
     - 0
     - 8,771 (flow)
   * - after 1.7, record run, ``make signoff --record``, clean clone, three configurations
     - 7b0f37e
     - sign-off: SIGNOFF PASS for all three, 28 checks each; every own check passed, ``make signoff`` exit 0, 105.8 min (``layouts-1.8.rst``)
     - +114.4 (block at 0.937 ns), +11.6 (block at 0.833 ns), +26.5 (derivative)
     - 0
     - +15.5 (block), +16.6 (derivative)
     - \-
     - 0
     - 8,993 (block), 8,771 (derivative)

RTL freeze
----------

The RTL is frozen from commit 980049d on. The runs above asked for one RTL
change: synthesis warned that the squaring index of the configuration crossing
could run past the radius's 13 bits, which made the equivalence check treat
the RTL's unknown values as free, and commit d678946 widened the radius before
the index. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded here with it.

After release 1.6, ``pt_ready``, ``qry_ready`` and ``apb_pready`` are masked
with the synchronised reset of their domain, because each ready stayed high
for the one cycle in which the reset already cleared the logic behind it, and
a transfer completed at that edge (an apply answered without ``PSLVERR`` was
lost). ``+test=resets`` (its second part, ``reset_transfers``) fails on the earlier RTL and passes on the
new one. Both layouts are built again from it (``layouts-1.7.rst``).

Release 1.5 changes the lanes, the logic around the SRAMs and the output head
for the 1.2 GHz grade, each with the path of the 0.833 ns trial that asked for
it (`speed-1.5.rst`).

Release 1.3 changes the RTL once more, for review row I1 (found by reading the
interface specification): ``POINTS_DROPPED`` and ``PARITY_DROPS`` clear when a
configuration takes effect and stop at 0xFFFF. The change is a patch in
``eco/`` on a copy of the frozen RTL, made in metal alone on the 1.2 layout
(`eco-1.3.rst`).

Records
-------

- `first_synthesis.rst`: the cell count that set ``LANES``, and the lane alone
  at SS (review finding R6)
- `placement.rst`: the first placements on the designed floorplan
- `route.rst`: clock tree, hold and routing, and the sign-off timing subset
- `signoff_first.rst`: the first whole sign-off run and the own checks on it
- `signoff_clean.rst`: make signoff from a clean checkout, SIGNOFF OPEN
- `closure.rst`: the ten worst setup and hold paths of the routed block by
  class, the SRAM clock arrivals at each corner, and the next changes
- `handoff_views.rst`: the views' port arcs against the routed block, and the
  router setting that brought them within 0.21 ps
- `mutants.rst`: the tests that killed the two surviving mutants
- `signoff_closing.rst`: the closing make signoff, SIGNOFF PASS
- `release-1.0.rst`: the release run and the hand-off files
- `clock-1.1.rst`: the clock rework of release 1.1, its attempts and the
  figures before and after
- `closure-1.1.rst`: the worst paths of the 1.1 layout by class
- `release-1.1.rst`: the release run of 1.1 and its hand-off files
- `base-1.2.rst`: the spare cells and decaps of release 1.2, the runs that
  settled them and the layout against 1.1's
- `release-1.2.rst`: the release run of 1.2, the rebuild comparison and the
  hand-off files
- `eco-1.3.rst`: the drop counter change of release 1.3 in metal alone, its
  attempts, the patch list, the layers, nets, clock pins and masks it changes
- `release-1.3.rst`: the release run of 1.3, the rebuild and the hand-off
  files
- `closure-1.3.rst`: the worst paths of the 1.3 layout by class, and the
  census of the hold buffers by mode and class
- `closure-1.4.rst`: the worst paths of the 1.4 layout by class, the hold
  buffer census by mode and class, and the clock gates' enables
- `lef-1.3.sha256`: the digest of the LEF abstract that a build of the 1.3
  release commit (24f3dfc) gives, which ``make lef-against-1.3`` holds the
  hand-off abstract to
- `base-1.4.sha256`: the digests of the 1.4 routed DEF and database from the
  record run, which ``make base-digests`` holds a rebuild to
- `release-1.4.rst`: the release run of 1.4, the rebuild and the hand-off
  files
- `power-1.4.rst`: the power of the 1.2 base and of the 1.4 layout by class at
  peak and in the sustained workload, the levers of release 1.4 sized from the
  first and each lever's attempts
- `base-1.5.sha256`: the digests of the 1.5 routed DEF and database from the
  record run, which the block of 1.5 and 1.6 rebuilds to
- `closure-1.5.rst`: the worst paths of the 1.5 layout at 0.833 ns by class,
  the group port paths in both directions, the SRAM paths by macro, the hold
  buffer census and the clock gates' enables
- `release-1.5.rst`: the release run of 1.5 at both grades, the rebuild and
  the hand-off files
- `compact-1.6.rst`: the compact derivative's trial, its floorplan decisions
  with the congestion map, the attempts, and the closure, power and drop of
  its layout
- `closure-compact-1.6.rst`: the worst paths of the derivative's layout by
  class, the hold buffer census and the clock gates' enables
- `base-compact-1.6.sha256`: the digests of the derivative's routed DEF and
  database of release 1.6
- `release-1.6.rst`: the release run of 1.6, the three configurations, the
  derivative's figures against the block's and its hand-off files
- `base-1.7.sha256`, `base-compact-1.7.sha256`: the digests of the layouts
  built from the masked-ready RTL, which ``make base-digests`` holds a rebuild
  of each outline to
- `layouts-1.7.rst`: the two layouts built from the masked-ready RTL, the
  hold and spare steps that they needed, the block's second build, and their
  sign-off
- `release-1.7.rst`: the release run of 1.7, its figures for the three
  configurations and its hand-off files
- `base-1.8.sha256`, `base-compact-1.8.sha256`: the digests of the layouts
  built after release 1.7, which ``make base-digests`` holds a rebuild of each
  outline to
- `layouts-1.8.rst`: the layouts built after release 1.7, why 1.7's missed
  three targets, the flow's changes, the ECO trials that were replaced, and
  their sign-off
- `speed-1.5.rst`: the trial of the 1.4 RTL at 0.833 ns by path class, the
  three RTL changes of release 1.5 with their reasons and figures, the SRAM
  leads derived again, the integrated layouts, the attempts on the
  ``grp_ready`` paths, the 1.5 layout's worst path by class, SLVT by unit and
  Fmax, and the power census at both grades against 1.4
