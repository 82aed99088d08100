Captiva-BQ design review
========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows R1 to R13 come from the review of the plan,
S1 to S4 from the review of the grouping and configuration rules that
followed it, and C1 to C5 from the review of the clock rework of release 1.1.
I1 was found by reading the interface specification after release 1.2, and it
is the reason for the one RTL change after the freeze. E1 to E5 come from the
review of the plan for that change, which was made in metal alone (release 1.3;
their ``make LAYOUT=eco`` targets are those of the 1.3 commit). F1 to F5 come
from the review of the power recovery plan of release 1.4, G1 to G4 from
the review of the 1.2 GHz speed grade of release 1.5, and H1 to H5 from the
review of the compact derivative of release 1.6.
Every fix is part of the Captiva-BQ specification or interface.
Bench runs are named by their ``+test=`` argument, and the reference model
checks every group in every run. The runs are ``workload``,
``backpressure``, ``tiles``, ``apply``, ``apb``, ``edges``, ``resets``,
``crossing`` and ``review``, as the Captiva-BQ testbench describes them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - With ``grp_ready`` only registered, the head acts on the previous
       cycle's ready, so a group shown while ready falls is sent twice or lost.
     - high
     - ``grp_ready`` drives the head load enable through a buffer tree at the
       east edge. Only the ready facing the result buffer is registered.
     - ``+test=backpressure`` (ready random every cycle, and low for 2,000
       cycles then toggling, every tag once and in order). Routed ``slack``
       at SS.
   * - R2
     - Centroids of tile N pause with no context busy while tile N+1's points
       arrive. The clear wipes the tables under the late centroids.
     - high
     - One tile counter. Tile N+1 starts only after ``TILE_QUERIES``
       centroids of tile N are admitted and every context has issued its last
       read.
     - ``+test=tiles`` (long gaps in the query stream, next tile's points
       offered at full rate)
   * - R3
     - An APB reset alone flips a toggle request, so the core takes the
       defaults. A second apply near a tile start tears the origin.
     - high
     - Shadow loaded only on apply and never reset, four-phase request and
       acknowledge, pending register in the core, apply refused while
       unacknowledged.
     - ``+test=resets`` (apply, APB reset alone at minimum length, next tile
       uses the applied values). ``+test=apply`` (second apply meeting the
       tile end at each of 56 consecutive ``clk`` cycles). ``+test=crossing``.
       Sign-off ``crossings``.
   * - R4
     - ``RADIUS`` = 16 applied at ``CELL_SHIFT`` = 4, then ``CELL_SHIFT`` = 3
       written. A hit two cells away is missed.
     - high
     - The check is made at apply. ``RADIUS`` > ``1 << CELL_SHIFT`` gets
       ``PSLVERR`` and the old configuration stays.
     - ``+test=apb`` (radius, then a smaller shift, then apply: ``PSLVERR``
       and unchanged groups)
   * - R5
     - 513 points in one parity are counted in full but only 512 written, so
       a cell runs past its slots and an index appears twice.
     - high
     - Both passes drop every point past the 512th of its parity, and the
       drop sets ``ERROR.PARITY_OVERFLOW``.
     - ``+test=edges`` (513 points in one parity, in one cell and over two,
       no index twice in any group)
   * - R6
     - Three 16-bit squares, their sum and the compare need about 1.0 ns at
       SS with LVT cells.
     - high
     - The subtract moves into the bank read cycle, and the sum of squares
       and compare is split over E3 to E5. The hit count stays at E6.
     - ``make lane-synth`` (``bq_lane`` alone at SS and 0.937 ns with
       uncertainty and derate), worst slack and SLVT share recorded in runs/.
       Routed ``slack`` at SS.
   * - R7
     - The kit limits M9 to 2 um width, so a wide landing pad under a bump
       fails DRC.
     - high
     - Several M9 straps of at most 2 um cover each bump, and each strap
       under a bump is a supply source point.
     - Sign-off ``drc`` on the first GDS with the grid. ``ir`` with centre
       points against footprint points.
   * - R8
     - The kit's SRAM Liberty adds about 3 mW per macro on top of the
       specified macro power.
     - medium
     - The flow and sign-off read run-time Liberty copies without internal
       power and leakage.
     - ``signoff run --only power`` (each macro at 4.0, 1.5 or 3.0 mW)
   * - R9
     - In the workload banks and lanes work about 58% of cycles, while the
       requirements' peak has them busy every cycle.
     - medium
     - A peak run (``+test=peak``) has every query walk all 27 cells with
       none ending early, and sign-off takes power and drop from it. The IR
       script scales the lane and bank cells over the duty that the peak run
       still leaves idle and checks 3% at 1.25 times that.
     - sign-off ``power`` and ``ir`` on ``+test=peak`` (lanes 75.9%, banks
       38.0% in words at ``LANES`` = 4), and ``make ir-full-duty`` on that run
   * - R10
     - Four contexts with one open cell reach about 2.6 bank words per cycle
       and lose cycles at admission, about 9.5 cycles per group at 8 lanes.
       4 lanes miss 18.
     - high
     - Waiting register at admission, two open cells per context in
       different banks, cycle-level model with 5% margin before the
       sequencer RTL.
     - Cycle model: 6.9% margin at ``LANES`` = 8, 27.5% at 4, with bank duty
       and idle bank cycles. ``+test=workload`` at ``LANES`` 8 and 4 (cycles,
       lane and bank duty). ``+test=review`` (four centroids of one parity).
   * - R11
     - A lost grant or a long cell pushes the first word's hit count past
       nine cycles after the table read.
     - medium
     - The bank slot is reserved with the table read and a loser retries its
       table read, so the hit count is always six edges after it.
     - Sequencer assertion on every cell's first bank read, in every run.
       ``+test=review`` (20-point cell with a contended neighbour).
   * - R12
     - The 5,120-cycle goal fails if the cell count sets ``LANES`` to 4, and
       it includes pipeline fill.
     - medium
     - ``LANES`` = 8 unless the count says otherwise, and then the goal
       becomes 9,216. Cycles run from the first centroid accepted to the
       last group sent.
     - ``signoff run --only bench,goals`` at ``LANES`` = 4. The workload
       takes 5,396 cycles, within the relocked limit of 9,216, and the goal
       passes.
   * - R13
     - The cell ceiling of 100,000 reads as the planned size and would let
       synthesis reach 150,000.
     - medium
     - None. It is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The planned 50,000 is held by
       the count of the first synthesis, which sets ``LANES``.
     - Cell count of the first ``make synth`` recorded in runs/: 53,484
       standard cells at ``LANES`` = 8 and 48,287 at 4, so ``LANES`` = 4.
   * - S1
     - The early stop counts hits of a newer open cell, reaches the group
       size, and points of the older cell that come earlier in walk order
       are lost.
     - high
     - The stop counts finished cells and the oldest open cell only. The
       newer cell's hits are held and added when the older cell finishes.
     - ``+test=review`` (two open cells with more than ``GROUP_SIZE`` hits
       in the newer). Reference model on every group of every run.
   * - S2
     - The next tile's clear and the scoreboard flush start while the last
       centroid still sits in the admission waiting register.
     - high
     - The tile ends only with the waiting register empty, its centroid
       given a context or queued as a replay.
     - ``+test=review`` (the output queue full while the tile's last
       centroids wait). ``make model``.
   * - S3
     - A configuration written between two tiles reaches the core after the
       next tile's first point and misses that tile.
     - high
     - A pending configuration is taken only in IDLE before the first point.
       Software must see ``APPLY_BUSY`` at 0 before starting the tile's DMA.
     - ``+test=apply`` (tiles started while ``APPLY_BUSY`` is high use one
       configuration throughout). ``+test=tiles`` (apply between tiles).
   * - S4
     - A new configuration takes effect while the old tile's last words are
       in the lanes, which then use the new radius or group size.
     - high
     - The configuration is taken only once every group of the old tile has
       been written to its slot.
     - ``+test=tiles`` (apply during grouping, old groups checked against the
       old values). ``+test=review`` (``RADIUS`` 1000 in force with an apply
       of ``RADIUS`` 100 pending as the tile's last centroid reads).
   * - C1
     - One insertion read three ways on the 1.0 layout (clock report 308.2 ps at
       SS, worst-path record 309.7 ps on the hand-off parasitics, sign-off's
       ``clock_latency_ns`` 281.2 ps), so a 270 ps target and 15 ps lead
       windows could be met or missed by the choice of figure.
     - high
     - Every insertion, lead and skew figure comes from the clock report (late
       arrival at the rising-edge ``clk`` registers, clock gates and SRAMs left
       out, on sign-off's parasitics), before and after. Sign-off's figure is
       quoted beside it by name. The flow measures leads the same way.
     - ``make clock-report`` at each corner and mode on the 1.0 and 1.1
       layouts, in the 1.1 clock record.
   * - C2
     - The hold target is out of reach of the planned steps. The APB inputs
       (8.5 ps at FF) do not share the ``clk`` port net, a shorter delay chain
       returns about 3 ps, and removing the ``grp_ready`` hold buffers costs
       more hold than the port net returns.
     - high
     - Repair margins set so that sign-off lands at +14 ps, hold buffers on the
       APB inputs, ``grp_ready`` hold buffers kept unless hold at FF stays at
       +14 ps without them, setup and hold of that class budgeted together.
     - Sign-off ``slack`` at FF and SS in both modes. Worst hold by class in
       the 1.1 worst-path record.
   * - C3
     - The setup target is blocked by paths the plan does not touch. The lane
       squarer path sits at 21.0 ps, and the flow repaired setup only to 5 ps
       (clock step) and 0 ps (routing, ECO).
     - high
     - Every endpoint under +25 ps listed first. Every squarer full adder sum
       with several loads split on every build. Setup repair margins raised,
       and SLVT share and power checked afterwards.
     - Sign-off ``slack`` at SS in both modes, SLVT share, power at peak.
   * - C4
     - No constraint sets a clock path slew limit, so the clock report only
       prints slews (235.7 ps at SS on the port net).
     - medium
     - A clock path slew limit of 75 ps, derived in the specification and no
       higher than 100 ps at SS, in both modes' constraints. The clock report
       judges it at every corner and mode.
     - ``make clock-report`` at SS, TT and FF in both modes, and
       ``make clock-report-bad-input``.
   * - C5
     - Refreshing the worst-path record would change what the 1.0 release
       record cites, and the plan relied on a release tag that main does not
       carry.
     - medium
     - The 1.0 worst-path record stays, and 1.1 writes its own. Releases are
       named by commit.
     - The 1.1 and 1.0 release records each cite their own files.
   * - I1
     - ``POINTS_DROPPED`` and ``PARITY_DROPS`` wrap at 16 bits and clear only
       at a core reset. A wrong origin or cell size drops all 2,048 points of a
       tile, so 32 such tiles read as 0 drops, and a driver that reads the
       counters once per lidar frame cannot tell a clean frame from a storm of
       drops. Saturation alone does not help, since a counter stuck at 0xFFFF
       reads 0xFFFF in every later frame.
     - high
     - The two counters count since the configuration in force took effect,
       as ``ERROR.PARITY_OVERFLOW`` does, and stop at 0xFFFF. Taking effect
       clears them in the cycle in which it clears ``ERROR`` and wins over a
       drop in that cycle. ``GROUPS_SENT``, ``REPLAYS`` and ``TILES_DONE``
       keep wrapping. Made in metal alone on the 1.2 base layers.
     - ``+test=drop_frames`` and ``+test=drop_reset``, also in sign-off
       ``gatesim``. ``make counter-proof`` on ``rtl/`` in ``make checks``, and
       ``make counter-proof-bad-input`` on the 1.2 counters. Made in metal in
       1.3 and in the RTL from 1.4.
   * - E1
     - With saturation and no re-arm, a frame with a wrong origin drops 81,920
       points and stops the counter at 0xFFFF. Once the origin is fixed every
       later frame still reads 0xFFFF until a core reset.
     - high
     - The counters clear when a configuration takes effect (and at a core
       reset) and stop at 0xFFFF. The other three counters are unchanged.
     - ``+test=drop_frames`` (saturate, apply, a clean tile reads 0, a storm
       saturates again). The counter proof, which fails on the 1.2 RTL.
   * - E2
     - A ``[frozen]`` table that lists the layers the patch may use fails on
       the patch's own wires and holds nothing on M4 to M7, where the clock
       wires run. Each used spare input also leaves its group's tie net, which
       is routed again but was not counted.
     - high
     - ``layers`` names every layer that the patch may not touch (V6, M7, V7,
       M8, V8 and M9), with the reason. The patch list names the tie nets it
       reroutes, and ``nets_rerouted`` must equal the patch's nets and tie
       nets.
     - Sign-off ``frozen`` with its figures in the 1.3 release run.
   * - E3
     - The layout comparison reads DEF only and stops at the first
       difference, and the layers below M1 exist only in the merged GDS, so
       neither the unchanged base layers nor the list of changed masks could
       be shown.
     - medium
     - A layer-by-layer XOR of the 1.2 and 1.3 merged GDS counts the changed
       shapes on each layer and fails on any change below M1. The DEF
       comparison stays for the rebuild.
     - ``make LAYOUT=eco compare-gds`` on the release run's GDS, and
       ``compare-gds-bad-input`` (a base-layer shape added, a cell moved).
   * - E4
     - Unchanged clock nets do not mean unchanged clock figures, because
       extraction adds coupling from new wires beside them. The worst clock
       pin of 1.2, the ``apb_pclk`` root at 67.4 ps at SS from a weak driver,
       lies in the north-west beside the counters and their nearest spares.
     - medium
     - The patch is routed with a halo round every clock wire. The change's
       layout stage runs the clock report on the base and the patched layout
       with one extraction, and stops if any clock pin's slew or arrival moves
       by more than 0.5 ps.
     - ``make LAYOUT=eco eco-layout`` at every corner and mode, in the 1.3
       change record, and ``clock-pins-bad-input``.
   * - E5
     - CI left out mutants and coverage of the change. The patch edits
       ``bq_config_sync.sv``, whose mutant draw changes and which had a
       survivor in 1.2, so a new survivor or an unreached saturation branch
       would pass every landing.
     - medium
     - CI runs ``lock,design,bench,mutants,coverage`` of the change's
       configuration too, with the new runs kept short.
     - CI time measured on a clean clone, in the README.
   * - F1
     - A leakage step that judges cells by setup slack alone moves the clock
       network to RVT, since the timer sees no data path through the tree,
       its root, the SRAM trunks, branches, pads and gates, or the spares.
       RVT lengthens a ``BUFx8`` from 38.1 to 48.2 ps at SS, which would take
       the insertion past 270 ps, the worst clock pin past 75 ps and the
       SS-to-FF ratio behind the SRAM leads from 1.79 to 1.96.
     - high
     - The step moves only cells with a finite setup slack, in batches with
       the timer updated after each, and traces the clock network from the
       clock ports. The clock network, the ``apb_pclk`` delay chain, the
       spares and their ties and every ``dont_touch`` cell keep their
       flavour, and the stage fails if any of them changed. Leakage was
       0.2 mW at SS in 1.0, so the step returns at most about 0.17 mW.
     - Each stage's leakage report (moved cells, kept cells by kind, leakage
       by flavour before and after); power by class and leakage by flavour in
       the 1.4 power record; the clock report at every corner; the spare
       check's ``spare flavour`` item with its bad input.
   * - F2
     - Scan order against hold. A chain that feeds a scan input from a flop
       of an earlier clock takes the skew from every SI hold check between
       leaves, and the SI check is timed in functional mode too. The worst
       shift hold at FF was +15.4 ps in 1.3.
     - high
     - The clock step orders the chains again after the tree: flops of one
       leaf together, and from leaf to leaf in falling clock arrival within a
       1 ps window, nearest first.
     - Shift-only and all hold buffers before and after, hold at FF and SS in
       both modes, and the worst SI paths, in the 1.4 closure report.
   * - F3
     - Gated registers miss a core reset. The scan flops have no
       asynchronous reset, so a gate opened only on the load condition gives
       a counter no edge during a core reset in mid-grouping.
     - high
     - Every register group gate's enable includes the core reset, as the
       gating table lists, and its test enable is ``scan_en``.
     - Bench runs ``resets``, ``drop_reset`` and ``crossing``; sign-off
       ``gatesim`` from random starts; the four-state reset check;
       ``make gate-proof`` and its bad input (binning without its reset term).
   * - F4
     - Integration assumed unchanged on the LEF alone. New gate levels,
       reordered chains and flavour swaps move the ``clk`` latency that the
       NPU balances its tree to (221.3 ps at SS, 169.9 at TT, 141.3 at FF in
       1.3).
     - medium
     - A target holds the ``clk`` latency within 10 ps of 1.3's at each
       corner, and the pins are placed from the 1.3 floorplan so that the LEF
       abstract stays 1.3's. The integration note gives each layout's
       latencies and the Liberty arcs that change most. On the layouts handed
       over the latency meets the target at TT and FF and misses it at SS by
       0.3 ps on the block and 0.8 ps on the derivative (record run of commit
       7b0f37e), which the README and ``signoff/pending`` list.
     - Sign-off ``clock_latency_ns`` and the clock report by corner;
       ``make lef-against-1.3``; the view comparison against 1.3.
   * - F5
     - Reordered chains unchecked. The stitch writes its chain list at
       placement, and the floorplan and scan check, the scan shift test and
       the spare check read that file; after a reorder they would judge an
       order that the layout no longer has.
     - medium
     - The clock step writes the final chain list. The scan shift test, the
       spare check and the floorplan and scan check of the final layout read
       it in ``make signoff``; CI keeps checking the placement list.
     - ``scan-shift``, ``check-spares`` and ``check-floorplan-final``, each
       with its bad input (the last fails on the placement's order), in the
       record and release runs.
   * - G1
     - SRAM leads cannot close the SRAM paths. Every SRAM slack loses 104 ps
       at 0.833 ns on the read and the write side alike, so a balancing lead
       moves little; at 1.4's figures tables 2, 0, 3 and bank 3 are 70 to
       81 ps short of +25 ps when balanced, and the SRAM gates' enables (gate
       clock 117 to 135 ps early) fall to about -68 ps.
     - high
     - Each macro gets its own budget at 0.833 ns. The logic on both sides is
       made faster inside its stages (the sequencer's grant and
       ``table_ce``, the bank addresses and write data, binning's
       read-modify-write of the tables, the SRAM gates' enables), with no
       stage added on an SRAM path; the leads are derived again.
     - The trial's SRAM path table at 0.833 ns by macro (read, write, gate
       enable) in the speed record; the same table on the 1.5 layout in the
       closure record; the clock report's leads.
   * - G2
     - The output head redesign moves the shortfall to the outputs. The
       budget left out the +25 ps margin and about 12 ps of derate on the
       clock path that the mean-arrival reference does not return, and a
       select mux on all 367 outputs adds 30 to 50 ps.
     - high
     - Both directions are budgeted at 170 ps less the derate; ``grp_ready``
       reaches only a few pins and each output launches beside its pin; a
       mux, if used, has its data flops and a select copy beside it, and the
       "outputs straight from a flop" rule changes in the specification and
       the integration note. The change is taken only when a trial placement
       shows both directions at +25 ps or better.
     - The ``grp_`` output and ``grp_ready`` paths in the speed record and the
       1.5 closure record; the locked bench; equivalence.
   * - G3
     - The lanes are about 100 ps short, not 34. The routed squarer path kept
       +21.0 ps at 0.937 ns in 1.0, about 108 ps short of +25 ps at
       0.833 ns, and ``bq_lane`` registers whole squares at E4, so the
       multipliers' final adders sit in the worst stage.
     - medium
     - The squares are kept in carry-save form at E4 and completed at E5 with
       the sum of the three squares, adding no stage; E4 and E5 are
       synthesized alone at 0.833 ns with their SLVT count before the change
       is taken.
     - ``make lane-synth`` at 0.833 ns before and after, in the speed record;
       the lanes' class in the speed and closure records; mutants and
       coverage of ``bq_lane``.
   * - G4
     - Useful skew listed against bounds that leave it about 4 ps: the
       register spread (20.9 ps), the SRAM leads within 15 ps, the port
       registers within 41 ps of the mean and the scan order by clock
       arrival.
     - medium
     - Useful skew is not a lever; the clock bounds stand.
     - The clock report's spread, leads and port register figures on the
       1.5 layout.
   * - H1
     - Rows, not the core, bound the outline. Halos, pin-edge strips and
       dropped slivers cost about 5,500 um2 whatever the core, so a
       28,700 um2 die keeps 11,500 to 12,200 um2 of rows, which the 1.5 cells
       fill to 65% at synthesis and 74 to 78% placed, past the 0.62 density.
     - high
     - The die area goal is 29,500 um2, the floorplan reports the row area
       and fill at every stage, the placement density follows the fill, and a
       trial through global route judges the outline first. The width comes
       off the west strip as well as the centre column.
     - The derivative's trial in its record (row fill 60.1% at synthesis and
       68.6% placed in 12,261 um2 of rows, density 0.75, no overflow, the
       congestion map and each column's fill); the die area goal in
       sign-off.
   * - H2
     - The bump script halves the bumps on a smaller die: it counted the
       die's pitches, which gives 2 x 3 on a 149 x 192 um die, three bumps a
       rail, and its check passed that.
     - high
     - Bumps are counted from the core and the 20 um footprint, and the
       script fails unless each rail has six.
     - ``make bumps-bad-input`` (a core 40 um narrower, four bumps a rail,
       fails), in CI and ``make signoff``; the derivative's bump map; its
       drop at peak and at 1.25 times peak.
   * - H3
     - One after the other, two layouts and three configurations take about
       160 minutes, and a record and a release run about 320 of the 360
       minutes a session may use.
     - high
     - The two layouts' flows run side by side at their pinned thread
       counts, and the three sign-off runs side by side; working runs sign off
       the layout that changed, with the block held to its 1.5 digests.
     - The release run's time in the release record. The flows run side by
       side; three sign-off runs side by side took more than the build
       machine's 47 GB, so ``make signoff`` runs two at a time (the block's
       1.067 GHz grade beside the derivative, then the 1.2 GHz grade).
   * - H4
     - CI passes its 20 minutes with a second leg run after the first.
     - medium
     - The derivative's leg runs beside the block's, and CI is timed on a
       clean clone.
     - The CI time in the README: 921 s for 14 steps on a clean clone of
       8545852.
   * - H5
     - The floorplan check holds every layout to the block's 50% to 56% at
       synthesis and 70% placed, which a 61% start cannot meet.
     - medium
     - The derivative's outline rule is its own specification, locked as its
       die area goal; the check holds each outline to its own targets, each
       with its own bad cases, and the block's 52% stands.
     - ``make check-floorplan`` on both layouts, ``check-floorplan-compact-bad``
       (each planted fault fails on its own item) and
       ``check-floorplan-block-rule-bad`` (the block's rule fails the
       derivative's layout), in CI and ``make signoff``.
