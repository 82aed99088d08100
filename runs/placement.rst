First placements
================

The flow ran from synthesis through floorplan, grid, scan swap, a first
placement, scan stitching and a timing-driven placement with repair
(``make ci-flow``), at 8 threads.

With ``LANES`` = 8 (commit c12d561) the plan's first die of 158.112 x 205.2 um
gave 57.4% at synthesis, so the core was sized from the synthesized area for
52%: die 166.32 x 216.0 um. Placed WNS at SS was +36.7 ps with TNS 0. The
worst paths were the lane squarers (E3 to E4, +36.7 ps) and the read of
``u_table1`` into the sequencer's walk position (+38.0 ps). Placing
``grp_ready`` at the middle of the east edge, because it enables every head
flop of the skid buffer, moved its path off the top of the list (from +22 ps).
A trial global route had no overflow.

With ``LANES`` = 4 (commit 448122a) the core shrank to 157.68 x 205.2 um (die
162.0 x 209.52 um, 52.2% at synthesis, 55.5% placed) and the columns scaled
with it. Placed WNS was +25.8 ps, TNS 0; ``check_floorplan.py`` passed every
floorplan and scan target (8 chains of 1,162 to 1,163 flops).

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES`` = 8
     - ``LANES`` = 4
   * - die (um)
     - 166.32 x 216.0
     - 162.0 x 209.52
   * - utilisation placed
     - 54.8%
     - 55.5%
   * - WNS / TNS (ps)
     - +36.7 / 0
     - +25.8 / 0
   * - scan chains
     - 1,247 to 1,248 flops
     - 1,162 to 1,163 flops

These slacks use ideal clocks and placement parasitics. Clock tree, hold and
routing were not run in these records.
