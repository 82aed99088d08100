Layouts timed as sign-off times them
====================================

The record run of commit 64a70f2 (release 1.7's layouts) missed three of the
project's targets that the 1.6 layouts had met, none of which sign-off judges:

.. list-table::
   :header-rows: 1

   * - target
     - layout
     - 1.6
     - 1.7
   * - setup at SS, 1.067 GHz, +25 ps or more
     - derivative
     - +26.1 ps
     - +23.1 ps, ``pt_valid`` into ``u_binning.write_forward_count[1]``
   * - ``clk`` register spread at SS, 20.9 ps or less
     - block
     - 19.9 ps
     - 22.2 ps, ``u_result.refs[35]`` to ``u_config.tiles_done[4]``
   * - worst clock pin slew at SS, 70 ps or less
     - derivative
     - 57.1 ps
     - 74.1 ps at ``sram_repeater4404/A``

Causes
------

The flow's timer read the derivative's ``pt_valid`` path at +35.4 ps after
the ECO, where sign-off read +23.1 ps, so the ECO never repaired it. Probes on
the derivative's routed database of 64a70f2, in the router with the flow's
constraints, split the 12.3 ps:

- The port delay's reference register. Sign-off reads each mode and corner
  in a session of its own, and ``at_mean_arrival`` takes the register nearest
  the mean clock arrival at that corner: ``u_sequencer.lane_centroid[180]``
  at SS, 252.2 ps late. The flow read both corners in one mode, and read the
  constraints before any parasitics, so its register was
  ``u_collector.packed_index[0]``, 246.3 ps late at SS. The same timer on
  sign-off's parasitics put the SS mean midway arrival at 232.20 ps and
  ``lane_centroid[180]`` at 232.26 ps.
- The extraction. From the reference register to the flop, the router's
  timer on sign-off's SPEF gave 790.5 ps, equal to sign-off's 790.4 ps, and
  on the router's own extraction 784.8 ps. Its net capacitances differ from
  sign-off's by up to 27%; with the kit's via resistances in ohm it refused the
  layout (``tools/README.rst``, Extraction). OpenROAD's extraction of the
  routed DEF, with the via resistances of the kit's RC settings in ohm, gave
  sign-off's SPEF byte for byte apart from its header, in 37 s.

The same two gaps lie under every port path and every clock arrival that the
flow reads, so the block's spread and the SRAM leads were set on figures a few
ps off sign-off's.

The derivative's 74.1 ps came from the ECO's lead step: it took result 0's
branch buffer down to a ``BUFx2``, which drives the first half of the branch,
up to the repeater halfway. The step had no slew rule.

The block's 22.2 ps spread was the tree builder's, within its 30 ps bound: the
earliest registers hang on one leaf of the result buffer (``clkbuf_leaf_432``,
241.2 to 243.4 ps) and the latest on three leaves of the configuration's gated
tree (261.5 to 263.5 ps).

Flow changes
------------

Commit 29d5838 changes the flow; ``runs/base-1.8.sha256`` and
``runs/base-compact-1.8.sha256`` hold the digests of its layouts.

- Each mode is timed at each corner in a mode of its own (``func_slow``,
  ``func_fast``, ``shift_slow``, ``shift_fast``), and each mode's constraints
  are read while the timer lists only its own scene, so that
  ``at_mean_arrival`` takes the register nearest the mean at that corner, as
  sign-off's session of that corner does (``read_scenes`` and
  ``read_mode_constraints`` in ``flow/setup.tcl``). The route stage and the
  ECO read the constraints after their parasitics: placement parasitics in the
  route stage, the extracted layout in the ECO.
- The route stage's report, the ECO and the hand-off views extract in
  OpenROAD with the kit's via resistances (``flow/extract.tcl``) and read that
  SPEF in the router, so the ECO times the layout on sign-off's parasitics.
- With a mode for each corner, a query for one path to or through a pin
  returned the first mode's path, not the worst: the hold leftovers read
  func_slow's hold (+19.9 ps) for an endpoint at +7.5 ps at FF and treated
  none. Such queries now sort by slack (``flow/eco.tcl``,
  ``flow/vt_recover.tcl``).
- After routing and extraction, the route stage brings the ``clk`` register
  spread to 20.0 ps by the flavour of the cells that drive the earliest and
  the latest registers (``flow/clock_spread.tcl``). It does so before the
  ECO, because the ECO reads its port delays' reference registers on the tree
  as it stands. A trial that trimmed the spread inside the ECO left sign-off a
  reference register at FF other than the ECO's, and sign-off read hold at FF
  at +13.2 ps where the ECO read +14.0 ps.
- An SRAM branch buffer steps up a size while its loads see more than 68 ps
  of slew, and no lead step takes one down a size that would give them more
  (``trim_sram_leads`` in ``flow/setup.tcl``). The ECO repeats its round while
  a branch is over 68 ps.
- The ECO works in rounds, four at most, each a lead step, setup repair, hold
  repair and the hold leftovers, while setup is under 25.5 ps, hold under
  14.5 ps, a lead off or an SRAM branch over its slew aim, and the last round
  moved one of them.
- The hold leftovers take each endpoint's worst path afresh (a flavour step
  replaces a gate's pins, and a stale path stopped the ECO with STA-2200),
  check a delay cell's setup through the driver of its net (the SI delay cells
  of the output head's entries had slowed their drivers' ``grp_data`` paths
  to +3.4 ps), try the endpoint's flop in its other flavours and sizes where
  nothing else reaches the margin, and may leave 7 ps of setup, 0.5 ps over
  release 1.5's +6.5 ps at 0.833 ns, where the ``grp_ready`` paths into the
  output head hold both the worst setup and the worst hold at FF. A flop of
  another size keeps 10 ps more setup, since one such step read +13.3 ps on
  the old wires and gave -0.04 ps once placed and routed.

The working build
-----------------

Both layouts were built from the floorplan with these scripts (the
floorplans, pins, bumps, grid and SRAM leads are those of 1.7). On the block
the route stage trimmed the spread with three leaves of the result buffer's
registers, from LVT to RVT:

.. code-block:: text

   clock spread: clk register spread 23.9 ps at the slow corner, aim 20.0 ps
   clock spread: clkbuf_leaf_432_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, clk spread 20.9 ps
   clock spread: clkbuf_leaf_429_clk from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, clk spread 20.3 ps
   clock spread: clkbuf_leaf_435_clk from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, clk spread 19.6 ps
   clock spread: clk register spread 19.7 ps after 3 moves

The derivative's tree came out at 19.7 ps and took no move. The block's ECO
started from +15.7 ps of setup at 0.833 ns and +6.2 ps of hold at FF on the
``grp_ready`` paths, and ended in its third round, which moved nothing:

.. code-block:: text

   eco: hold on u_output.spare_valid$_SDFF_PP0_/D, flop from SDFHx2_ASAP7_75t_R to SDFHx4_ASAP7_75t_R, 15.5 ps (setup 19.5 ps)
   eco: hold on u_output.in_ready$_SDFF_PP0_/D, BUFx2_ASAP7_75t_SL ahead of u_output.in_ready$_SDFF_PP0_/D, 19.7 ps (setup 9.3 ps)
   eco: 47 endpoints were under the hold margin after repair
   eco: round 1, setup 10.4 ps, hold 14.4 ps, 0 SRAM leads off, clk register spread 19.7 ps, 0 SRAM branches over the slew aim
   eco: round 2, setup 10.4 ps, hold 15.5 ps, 0 SRAM leads off, clk register spread 19.7 ps, 0 SRAM branches over the slew aim
   eco: round 3, setup 10.4 ps, hold 15.5 ps, 0 SRAM leads off, clk register spread 19.7 ps, 0 SRAM branches over the slew aim

The derivative's ECO took two rounds, the second for the setup that the first
round's reroute took (+13.2 ps), and ended at +26.3 ps of setup and +16.6 ps
of hold; its result 0 branch buffer stays a ``BUFx3`` at 52.8 ps of slew.
Sign-off's slack check (``signoff run ... --only slack,clocks,electrical``)
on the working builds read the block at 0.833 ns at +11.6 ps of setup and
+15.5 ps of hold at FF, and the derivative at +26.5 ps of setup and +16.6 ps
of hold at FF.

Earlier ECOs on the same routed block fell short and were replaced, each for a
cause in the bullets above: one trimmed the spread inside the ECO (sign-off
read hold at FF +13.2 ps), one took the first mode's path for each hold
leftover (+7.5 ps at FF), one checked a delay cell's setup at its own pin
alone (setup at 0.833 ns +3.4 ps on ``grp_data[333]``), one tried the flop's
flavours alone (``spare_valid`` +13.5 ps and ``in_ready`` +14.0 ps at FF), and
one tried its sizes with no more setup kept (``spare_valid`` -0.04 ps of setup
at 0.833 ns).

Sign-off
--------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 7b0f37e with an empty HOME, rebuilt both layouts with the digests of
``runs/base-1.8.sha256`` and ``runs/base-compact-1.8.sha256`` and wrote the
three configurations' rows of ``runs/signoff.csv`` in 105.8 minutes.
Every own check passed (``make base-digests`` and ``make check-spares`` among
them), every bad input failed as it must, and ``make signoff`` exited 0. The
run took 28 minutes longer than 1.7's record run: the block's ECO took three
rounds, as in the working build, and sign-off's ``rtl`` check on the block
31 minutes against 20.

.. code-block:: text

   SIGNOFF PASS captiva_bq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS captiva_bq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS captiva_bq_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - block, 1.067 GHz
     - block, 1.2 GHz
     - derivative
   * - setup at SS (TT, FF)
     - +114.4 ps (+161.9, +190.5); 1.7: +110.7
     - +11.6 ps (+57.9, +86.5); 1.7: +10.5; 1.5: +6.5
     - +26.5 ps (+109.2, +151.8); 1.7: +23.1; 1.6: +26.1
   * - hold at FF and SS
     - +15.5 and +30.6 ps; 1.7: +14.7 and +28.2
     - the same
     - +16.6 and +40.5 ps; 1.7: +16.7 and +42.5
   * - power at peak draw; clock network; leakage
     - 41.52; 3.52; 0.481 mW
     - 46.64; 3.95; 0.481 mW
     - 41.22; 3.77; 0.263 mW
   * - ``clk`` latency at SS, TT, FF
     - 231.6, 176.7, 146.1 ps
     - the same
     - 232.1, 175.3, 144.1 ps
   * - ``apb_pclk`` latency at SS, TT, FF
     - 232.8, 162.7, 122.5 ps
     - the same
     - 230.9, 161.5, 121.7 ps
   * - sign-off's ``clock_skew_ns``; port registers against the mean arrival
     - 24.8 ps; 11.2 ps
     - the same
     - 22.4 ps; 11.7 ps
   * - ``clk`` mean insertion and spread at SS (clock report)
     - 250.9 and 19.7 ps; 1.7: 252.2 and 22.2
     - the same
     - 251.5 and 19.8 ps; 1.7: 251.7 and 21.1
   * - worst clock pin slew at SS (clock report)
     - 62.4 ps at ``clkbuf_2_0__f__011323_/A``; 1.7: 61.2
     - the same
     - 60.1 ps at ``clkbuf_leaf_45_clk/A``; 1.7: 74.1
   * - SRAM leads against their targets at SS (clock report)
     - -4.7 to -0.1 ps
     - the same
     - -6.2 to +9.4 ps
   * - cells at synthesis; placed; cell area
     - 55,827; 62,708; 8,993 um2
     - the same
     - 52,714; 59,002; 8,771 um2
   * - wire
     - 451,427 um
     - the same
     - 431,667 um
   * - static drop at peak, VDD and VSS (sign-off ``ir``)
     - 1.27% and 1.44%
     - 1.42% and 1.62%
     - 1.39% and 1.24%
   * - static drop at 1.25 times peak, VDD and VSS (``make ir-full-duty``)
     - 1.97% and 1.82% at 52.46 mW
     - 2.21% and 2.04% at 58.93 mW
     - 1.75% and 1.55% at 52.08 mW
   * - SLVT share routed; at synthesis (``make slvt-stages``)
     - 5.5% (3,447 cells); 9.1%
     - the same
     - 2.1% (1,225 cells); 4.0%
   * - spares (``make check-spares``)
     - 840 in 35 groups, worst 24.6 um
     - the same
     - 720 in 30 groups, worst 28.4 um
   * - hand-off views against the block (``make views``)
     - 101 items within 0.65 ps
     - 101 items within 0.65 ps
     - 101 items within 0.65 ps
   * - power in the sustained workload (``make power-census``)
     - 41.96 mW
     - not run
     - 41.63 mW
   * - hold buffers, all and scan shift only (``make closure-report``)
     - 1,604 and 831
     - the same
     - 1,709 and 324

The hold buffer census and the sustained workload's power come from ``make
closure-report`` and ``make power-census`` in the record run's checkout on its
build, after the run. The census agreed with sign-off's peak power in the
cells to -0.153% (block) and -0.129% (derivative).

Open
----

- Setup at 0.833 ns on the block, +11.6 ps against +25 ps, on ``grp_ready``
  into the output head (``signoff/pending``). The ECO now brings the same
  paths' hold at FF to its target first, and may leave 7 ps of setup for it.
- The ECO's reference registers are those nearest the mean before its edits.
  Its edits move no cell of the register tree, and sign-off chose other
  registers of nearly the same arrival: the ECO read +10.4 ps of setup at
  0.833 ns where sign-off read +11.6 ps, and the same hold at FF.
- A flop of another size in the ECO is checked on the wires from before its
  move, with 10 ps kept for that; the one on the block (``spare_valid``,
  ``SDFHx2`` to ``SDFHx4``) came out within that margin.
