Layouts of the masked-ready RTL
===============================

``pt_ready``, ``qry_ready`` and ``apb_pready`` were flops that the synchronous
reset cleared only at the edge after the synchronised reset rose, so for one
cycle each port took a point, a centroid or an APB transfer while the logic
behind it cleared. An apply caught that way completed with ``PSLVERR`` = 0 and
was lost. Each ready now leaves through its flop and one gate with the
inverse of its domain's synchronised reset. ``+test=resets`` fails
on the earlier RTL and passes on the new one.

.. code-block:: text

   398.694 ns  ERROR point taken at clk edge 3 after rst_n fell at 395.883 ns, with the core in reset
   8613.373 ns  ERROR centroid taken at clk edge 3 after rst_n fell at 8610.562 ns, with the core in reset
   1808.300 ns  ERROR APB write of 0x000 completed at apb_pclk edge 3 after apb_presetn fell at 1778.300 ns, with the APB side in reset (PSLVERR 0)
   3458.300 ns  ERROR apply with its access phase at edge 2 after apb_presetn fell was accepted but never took effect, STATUS.ENABLED stays 0

The RTL is shared, so both layouts were built again from it with the same
floorplans, pins, bumps and SRAM leads. Synthesis of the new RTL lands
differently from the old even though only three gates change: the block's
netlist at 0.833 ns has 55,827 cells (55,312 before) and 9.1% SLVT (7.5%),
and the derivative's at 0.937 ns 52,714 cells (52,883) and 4.0% SLVT (3.9%).

Hold on the block
-----------------

The block's first layout closed setup at 0.833 ns with more room than 1.5's
but left hold at FF short on one register of the output head (flow timer on
its extraction):

.. code-block:: text

   eco: setup 15.5 ps, hold 5.4 ps on the routed layout
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   probe: hold    5.0 setup   21.7  u_output.read_odd[32]$_DFF_P_/D <- grp_ready

The path runs from ``grp_ready`` through the head's buffer tree into the
AO22 in front of ``read_odd[32]``, whose clock arrives 21 ps after the
port delay's reference register at FF. Hold repair could not move it, also
with its setup margin lowered to 8, 4 and 0 ps: it put its delay cells on the
shared buffer tree, which also carries the worst setup. A trial on the routed
database showed where delay could go:

.. list-table::
   :header-rows: 1

   * - change on ``read_odd[32]``
     - hold at FF
     - setup at 0.833 ns
   * - none
     - +5.0 ps
     - +21.7 ps
   * - ``BUFx2_ASAP7_75t_SL`` ahead of the flop's D pin
     - +13.3 ps
     - +3.9 ps
   * - AO22 in ``R`` flavour
     - +9.7 ps
     - +5.3 ps
   * - ``HB1xp67_ASAP7_75t_SL`` ahead of the AO22 input on the hold path
     - +14.0 ps
     - +21.7 ps (that input's own setup: +33.0 ps)

The hold path enters the AO22 on the inverted ``grp_ready`` input, and the
worst setup on another. The routed ECO now puts a delay cell, fastest first,
ahead of the pin where each hold path left under the margin enters its last
gate, or else ahead of the endpoint, wherever setup through it keeps 10 ps
(``flow/eco.tcl``). It replaces the step that buffered scan inputs alone. On
the block it treated 17 endpoints and gave 11 of them a cell; the flow timer
read +8.1 ps setup at 0.833 ns and +14.6 ps hold after the ECO.

Spares and setup on the derivative
----------------------------------

The derivative's placement stopped in the spare step: a run of collector cells
at (106.4, 44.7) um lay 30.9 um from the nearest whole group, over the 30 um
limit. The group planned for that region found free sites only in a column
11 um tall beside a macro, so its far corner set the distance whatever the
number of groups (27 to 35 groups all left 30.9 um). The spare step now adds a
group beside the farthest cell while it lies beyond the limit, at most six
(``flow/spares.tcl``). The derivative takes one such group and reaches
29.9 um. The block needs none.

The derivative's ECO round then took setup from +25.4 to +7.9 ps at 0.937 ns
once it had routed 708 nets again: ``u_output.even_entry[176]`` to
``grp_data[176]`` through an ``INVx1`` that the leakage step had left slow on
the wires from before the reroute. When a round leaves setup under the 10 ps
floor, a second round now repairs setup on the routed wires, which gave
+26.9 ps and +16.9 ps of hold.

Spare groups and hold on the block, second build
------------------------------------------------

The record run of commit 7ea533b (below) signed off all three configurations,
but ``make check-spares`` failed on the block:

.. code-block:: text

   check_spares: FAIL group regions: 1 group outside their unit: spare_lane2_0 at (4.3, 67.2) 58.2 um from lane2

The spare step had named that group for lane 2 when it moved groups to units
under their share: it allowed a unit with any attributed cell area within
30 um of the group. Renamed cells take their unit through the placed netlist,
and the check attributes them again on the routed netlist, where the tree and
hold repair have changed the nets; the nearest lane 2 register lay 57.4 um
away already at placement. A trial that narrowed that reach to 23 um gave the
same group. The step now lets a group go to a unit only where a named cell of
the unit (one whose instance name gives it) lies within 23 um of it, the
30 um limit less a group's spread, for the first label, for the moves and for
a group added beside a far cell (``flow/spares.tcl``, commit 65b3153). On the
placed databases of the first build the block's lane 2 group moved to
(58.0, 160.1) um, and the check passed on both outlines; the derivative's
groups did not change, and its rebuilt layout has the same digests.

The block's new placement moved the routed ECO's leftovers: its hold repair
left ``u_output.spare_valid`` from ``grp_ready`` under its margin, and no
delay cell ahead of its last gate or its D pin kept setup at 0.833 ns over the
10 ps floor. Sign-off's slack check on that working build read +13.9 ps of
hold at FF, under the +14 ps target:

.. code-block:: text

   eco: hold on u_output.spare_valid$_SDFF_PP0_/D stays, no delay cell keeps the setup floor
   0.01388 ns (at least 0), grp_ready to u_output.spare_valid$_SDFF_PP0_/D

Where no delay cell keeps the floor, the ECO now moves the endpoint's last
gate to the next slower flavour, one step at a time, while hold gains and
setup through the gate keeps the floor (``flow/eco.tcl``, commit a4b6c8c).
Flavours share footprint and pins, so no wire changes. On the block it moved
five gates and left two endpoints as they were:

.. code-block:: text

   eco: hold on u_output.spare_valid$_SDFF_PP0_/D, remap6332 from AND2x2_ASAP7_75t_SL to AND2x2_ASAP7_75t_R, 18.4 ps
   eco: hold on u_output.read_odd[27]$_DFF_P_/D stays, no delay cell or slower flavour of _094870_ keeps the setup floor

Sign-off then read hold at FF +14.7 ps and setup at 0.833 ns +10.5 ps
(+11.6 ps before the flavour step), both on ``spare_valid``'s path from
``grp_ready``: the step trades 1.1 ps of the setup that already misses its
target for the 0.8 ps that hold needed. The derivative's ECO leaves no
endpoint under the margin, and its layout is unchanged.

Sign-off
--------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 64a70f2 with an empty HOME, rebuilt both layouts with the digests of
``runs/base-1.7.sha256`` (the block's second build) and
``runs/base-compact-1.7.sha256`` and wrote the three configurations' rows of
``runs/signoff.csv`` in 77.5 minutes. Every own check passed, ``make
check-spares`` among them, every bad input failed as it must, and ``make
signoff`` exited 0. The record run of commit 7ea533b had signed off the
block's first build (setup +109.8 ps at 1.067 GHz and +12.8 ps at 1.2 GHz,
hold at FF +14.4 ps), with ``make check-spares`` failing; the derivative's
figures of both runs are equal. A record run of commit 8167c27 was stopped
when CI showed that sign-off's design check allows a bench twelve runs, and
the new run was the thirteenth.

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
     - +110.7 ps (+165.0, +189.8); first build +109.8; 1.5: +102.8
     - +10.5 ps (+61.0, +85.8); first build +12.8; 1.5: +6.5
     - +23.1 ps (+116.4, +158.9); 1.6: +26.1
   * - hold at FF and SS
     - +14.7 and +28.2 ps; first build +14.4 and +26.7; 1.5: +14.5 and +22.6
     - the same
     - +16.7 and +42.5 ps; 1.6: +15.0 and +34.6
   * - power at peak draw; clock network; leakage
     - 41.69; 3.52; 0.530 mW
     - 46.83; 3.95; 0.530 mW
     - 41.24; 3.77; 0.274 mW
   * - static IR drop at peak, VDD and VSS
     - 1.24% and 1.35%
     - 1.40% and 1.52%
     - 1.39% and 1.24%
   * - ``clk`` latency at SS, TT, FF
     - 232.6, 177.4, 146.7 ps
     - the same
     - 232.3, 175.6, 144.4 ps
   * - ``apb_pclk`` latency at SS, TT, FF
     - 232.9, 162.8, 122.5 ps
     - the same
     - 231.7, 162.0, 122.0 ps
   * - port registers against the mean arrival
     - 9.6 ps
     - the same
     - 12.2 ps
   * - ``clk`` mean insertion and spread at SS (clock report)
     - 252.2 and 22.2 ps; first build 250.7 and 22.1; 1.5: 253.8 and 19.9
     - the same
     - 251.7 and 21.1 ps; 1.6: 251.3 and 23.7
   * - worst clock pin slew at SS (clock report)
     - 61.2 ps
     - the same
     - 74.1 ps at ``sram_repeater4404/A``; 1.6: 57.1
   * - cells at synthesis; placed; cell area
     - 55,827; 62,828; 9,015 um2
     - the same
     - 52,714; 59,294; 8,790 um2
   * - row fill at synthesis and final
     - 45.4% and 54.0%
     - the same
     - 60.0% and 71.5%
   * - decaps
     - 6,557 um2
     - the same
     - 2,616 um2
   * - spares
     - 840 in 35 groups (1.34% of the routed cells), worst 28.9 um (``make check-spares``)
     - the same
     - 720 in 29 groups (1.21%), worst 28.4 um (``make check-spares``; 29.9 um at placement)
   * - hold buffers, all and scan shift only (``make closure-report``)
     - 1,665 and 925; 1.5: 1,687 and 923
     - the same
     - 2,022 and 443; 1.6: 1,761 and 606
   * - power in the sustained workload (``make power-census``)
     - 42.14 mW
     - not run
     - 41.66 mW
   * - wire
     - 451,511 um
     - the same
     - 432,201 um

The hold buffer census and the sustained workload's power come from ``make
closure-report`` and ``make power-census`` in the record run's checkout on
its build, after the run: the block's from the run of commit 64a70f2, the
derivative's from that of commit 7ea533b, whose derivative has the same
digests. The census agreed with sign-off's power table to 0.0000% and its
simulated peak with sign-off's to -0.144% (block) and -0.108% (derivative).

Sign-off's check of each target that it does not judge, and what stays open:

- The block's ``clk`` register spread at SS is 22.2 ps against the 20.9 ps
  bound (1.5: 19.9 ps), between ``u_result.refs[35]`` and
  ``u_config.tiles_done[4]``.
- The derivative's setup at SS is +23.1 ps against the +25 ps target, on
  ``pt_valid`` into ``u_binning.write_forward_count[1]`` through its input's
  hold buffer. The flow's timer reads the same path at +35.4 ps: the port
  delay's reference register sits 5.9 ps earlier in the flow's session than in
  sign-off's (``u_collector.packed_index[0]`` against
  ``u_sequencer.lane_centroid[180]``), and the flow's extraction gives the
  path 5.5 ps less delay. The ECO therefore never saw it.
- The derivative's worst clock pin slew at SS is 74.1 ps at an SRAM branch
  repeater's input, within the SDC's 75 ps but not the 5 ps under it that the
  plan aims for at SS.
- The derivative's ``clk`` register spread is 21.1 ps, 0.2 ps over its bound
  (``signoff/pending``).
- Setup at 0.833 ns stays under the +25 ps target at +10.5 ps on
  ``grp_ready`` into the output head's ``spare_valid`` (``signoff/pending``),
  and the block's hold at FF is 0.7 ps over its target.
