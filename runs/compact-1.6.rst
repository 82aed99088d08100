The compact derivative
======================

Release 1.6 adds ``captiva_bq_compact``, a second layout of the 1.5 RTL in an
outline of at most 29,500 um2, closed and signed off at 0.937 ns alone. This
record keeps the trial that judged the outline, the floorplan decisions, the
attempts, and the closure, power and drop of the layout that the release
takes. Slacks are at SS in the functional mode with the sign-off constraints
at the 1.067 GHz grade, unless a line says otherwise. Figures marked (flow)
are the flow's own timer on its extraction.

The trial
---------

The trial synthesized the 1.5 RTL at 0.937 ns and built it through placement,
the clock tree and global route on a 146.448 x 190.08 um core (commit
d2837de, with the block's SRAM leads). Synthesis gave 52,883 cells and
7,363 um2 (the block's netlist at 0.833 ns: 55,312 cells and 7,553 um2),
3.9% of them SLVT, and met its own estimate with 32 ps to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - block, 1.5
   * - die, um (area, um2)
     - 150.768 x 194.4 (29,309)
     - 162.0 x 209.52 (33,942)
   * - rows, um2 (share of the core)
     - 12,261 (44.0%)
     - 16,688 (51.6%)
   * - row fill at synthesis, placement, clock tree, global route
     - 60.1%, 68.6%, 70.2%, 70.7%
     - 45.3%, 52.1% (placed), 53.7% (global route)
   * - cells and macros over the core at synthesis
     - 62.9%
     - 54.7%
   * - row fill at global route: west strip, centre column, east side
     - 73.4%, 73.5%, 65.4%
     - 52.1%, 55.6%, 52.2%
   * - global route overflow; usage, most used layer
     - 0; 16.3%, M4 at 21.2%
     - 0; 14.2%, M4 at 18.0%
   * - setup and hold at global route (flow)
     - +27.5 ps, +15.2 ps
     - 
   * - setup and hold on the routed layout before the ECO (flow)
     - +25.7 ps, +8.9 ps
     - 

The placer ran at a density of 0.75, set from the fill: it saw the netlist
with taps and scan fill 69.9% of the free rows. The router's tightest area is
at (135.7, 59.3) um in the head band, 114% of what detailed routing can fill,
and 0.4% of the die is above 100% by its measure.

.. image:: compact-1.6-trial-placed.png
   :width: 300
   :alt: placed layout of the trial

.. image:: compact-1.6-trial-congestion.png
   :width: 300
   :alt: global route usage of the trial, estimated from the guides

The congestion map (``make congestion-picture``) is an estimate from the
router's guides against the kit's tracks. It counts every net whose guide
touches a gcell, pin access included, so its M2 and M3 demand reads two to
four times the router's, and a gcell over 100% there means dense pin access,
not overflow. It ranks the columns as the fill does: the west strip is the
busiest (mean worst-layer usage 50.8%, 3.5% of its gcells over 100%), then
the centre column (34.8%, 1.6%) and the east side (28.6%, 0.6%). The block's
columns read 39.2%, 32.7% and 26.6%.

``make speed-classes`` on the trial's global route gave every class at
+25.5 ps or better, so no class asked for a change of the RTL:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - worst path
   * - sequencer
     - +25.5
     - ``queued[11]`` to ``candidate[22]``
   * - lane sum and compare E4 to E5
     - +26.8
     - ``square_sum_e4[24]`` to ``hit``
   * - ``grp_`` outputs
     - +27.2
     - ``read_odd[11]`` to ``grp_data[116]``
   * - collector
     - +27.4
     - ``beat_stage[53]`` to ``packed_index[1047]``
   * - ``u_bank3`` gate enable
     - +27.5
     - ``u_binning.phase[2]`` to the gate's ``ENA``
   * - lane squarer E3 to E4
     - +27.9
     - ``difference_e3[47]`` to ``square_sum_e4[65]``
   * - ``grp_ready``
     - +28.6
     - ``grp_ready`` to ``read_odd[27]``
   * - stream inputs
     - +43.5
     - ``pt_valid`` to ``u_binning.write_prefix[2]``
   * - SRAM reads and writes
     - +28.2 (table 1 write) to +538.7
     - 
   * - SRAM and register group gate enables
     - +27.5 and up
     - 

Bank-to-lane and table-to-sequencer paths kept +35.8 ps (bank 0 read) and
+46.3 ps (table 1 read) or more, so the denser centre column cost them less
than the shorter distances gave. The SRAM leads were derived again from the
trial's lead table by the specification's formulas (``doc/plan.rst``, Compact
derivative), which gave shorter leads than the block's at 0.833 ns, from 20
to 70 ps.

Attempts
--------

**The trial's floorplan, with the derived leads (commit d2837de).** The width
came off the west strip (4.752 um) and the west bank-to-table gap (5.184 um)
and the east one (1.296 um). Sign-off passed everything but ``record``, which
had no row yet: setup +29.4 ps at SS, hold +15.4 ps at FF, peak power
40.82 mW. The clock report failed at SS in func: 118.2 ps of slew at
``clkbuf_2_2_0_clk/A`` against the 75 ps limit, and a register spread of
43.5 ps. The west gap held 0.336 um beside its two pin strips, a sliver the
floorplan drops, so the clock gates of bank 2 and table 2 sat 20.3 and
33.0 um from their macros' clock pins. Their branches ran late, the lead
steps moved six SRAM branches onto the root's net, the tree builder put the
root in the middle of the die rather than at the pin, and the root's net
reached 57.7 fF.

**Rows in the west gap.** Two trials kept rows in the gap: 3.36 um with the
west strip at 19.008 um, and 3.79 um with it at 18.576 um. Both placed the
gates 7.6 um from their pins, as in the block, and put the root at the clk
pin; the first still moved two branches onto the root's net at the clock
step, the second none, and its global route kept +27.2 ps of setup (flow)
against +23.8 ps. The second was taken. Its ECO then walked table 3's branch
onto the root's net: each round routes the branch again and moves its lead by
up to 20 ps, so at the 8 ps ECO tolerance the rounds stepped the branch up to
its strongest buffer and onto the root, 18.8 ps past its target, and setup
fell to +10.4 ps at sign-off on the table 3 write paths. Its clock report at
SS in func passed, with a spread of 22.3 ps.

**The layout of the release (commit 94046e0).** The derivative's ECO
tolerance on the leads is 10 ps, and the ECO stops with every lead within
10 ps of its target (table 3 at -9.4 ps on its strongest branch buffer).
