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

Sign-off
--------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 7ea533b with an empty HOME, rebuilt both layouts with the digests of
``runs/base-1.7.sha256`` and ``runs/base-compact-1.7.sha256`` and wrote the
three configurations' rows of ``runs/signoff.csv``. An earlier record run, of
commit 8167c27, was stopped when CI showed that sign-off's design check allows
a bench twelve runs, and the new run was the thirteenth.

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
     - +109.8 ps (+163.8, +190.6); 1.5: +102.8
     - +12.8 ps (+59.8, +86.6); 1.5: +6.5
     - +23.1 ps (+116.4, +158.9); 1.6: +26.1
   * - hold at FF and SS
     - +14.4 and +26.7 ps; 1.5: +14.5 and +22.6
     - the same
     - +16.7 and +42.5 ps; 1.6: +15.0 and +34.6
   * - power at peak draw; clock network; leakage
     - 41.69; 3.52; 0.531 mW
     - 46.83; 3.96; 0.531 mW
     - 41.24; 3.77; 0.274 mW
   * - static IR drop at peak, VDD and VSS
     - 1.24% and 1.37%
     - 1.39% and 1.54%
     - 1.39% and 1.24%
   * - ``clk`` latency at SS, TT, FF
     - 231.2, 176.3, 145.8 ps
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
     - 250.7 and 22.1 ps; 1.5: 253.8 and 19.9
     - the same
     - 251.7 and 21.1 ps; 1.6: 251.3 and 23.7
   * - worst clock pin slew at SS (clock report)
     - 61.2 ps
     - the same
     - 74.1 ps at ``sram_repeater4404/A``; 1.6: 57.1
   * - cells at synthesis; placed; cell area
     - 55,827; 62,826; 9,015 um2
     - the same
     - 52,714; 59,294; 8,790 um2
   * - row fill at synthesis and final
     - 45.4% and 54.0%
     - the same
     - 60.0% and 71.5%
   * - decaps
     - 6,556 um2
     - the same
     - 2,616 um2
   * - spares
     - 840 in 35 groups, worst 26.6 um
     - the same
     - 720 in 29 groups, worst 29.9 um
   * - hold buffers, all and scan shift only (``make closure-report``)
     - 1,665 and 925; 1.5: 1,687 and 923
     - the same
     - 2,022 and 443; 1.6: 1,761 and 606
   * - power in the sustained workload (``make power-census``)
     - 42.14 mW
     - not run
     - 41.66 mW
   * - wire
     - 451,524 um
     - the same
     - 432,201 um

The hold buffer census and the sustained workload's power come from ``make
closure-report`` and ``make power-census`` (both outlines) in the record
run's checkout on its build, after the run. The census agreed with sign-off's
power table to 0.0000% and its simulated peak with sign-off's to -0.144%
(block) and -0.108% (derivative).

Sign-off's check of each target that it does not judge, and what stays open:

- The block's ``clk`` register spread at SS is 22.1 ps against the 20.9 ps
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
- Setup at 0.833 ns stays under the +25 ps target at +12.8 ps on
  ``grp_ready`` into the output head (``signoff/pending``), and the
  block's hold at FF is 0.4 ps over its target.
