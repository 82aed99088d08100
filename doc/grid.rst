Captiva-BQ grid note
====================

Captiva-BQ is fed from the package's core bumps straight above it, with no
ring. VDD and VSS each have six bumps on a 50 um lattice, and a mesh on M8
and M9 spreads the current down through M7, M6 and M5 straps to the M1 and M2
rails of the cell rows and to the M4 supply stripes of the ten SRAMs. The
supply is 0.63 V at the SS corner, where the grid is signed off.

Budget
------

The specification allows a static drop of 3% per rail at 1.25 times peak
draw. Static drop is linear in current, so that equals 3% / 1.25 = 2.4% at
peak draw, or 15.1 mV of 0.63 V. Sign-off holds each rail to 2.4% at SS on the
workload's power, and the project's own check holds each rail to 3%
(18.9 mV) at 1.25 times full-duty power. The budget covers the drop from the
bumps to the cells only. In the NPU the package's drop adds to it, so you
must budget that at the top.

Peak draw
---------

Peak draw is grouping on a dense tile with the radius at a full cell, where no
query ends early and every lane and bank works every cycle. It is measured on
the testbench's sustained workload (``+test=workload``) in its grouping
window, from the first centroid accepted to the last group sent (5,615 to
10,671 ns with ``LANES`` = 4). Sign-off takes the power of that window at SS
from the workload's activity, with every SRAM at its specified power at one
access per cycle (4.0 mW for each bank, 1.5 mW for each table, 3.0 mW for each
result buffer, 28.0 mW in all). The kit's SRAM Liberty carries about 3 mW of
its own per macro, so the flow and sign-off read copies without internal power
and leakage.

In that window the lanes work 72.3% and the banks 36.1% of the time (bank
words over four banks and every cycle). ``make ir-full-duty`` therefore scales
the power of every lane cell and bank wrapper cell to full duty, takes 1.25
times that, and checks the sign-off drop map scaled to it against 3% on each
rail (design review, R9). At 4 lanes a bank word takes two reads, so scaling
the bank wrappers by the word duty overstates them, on the safe side.

Straps
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - reason
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - follow-pin rails on the cells' own rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - taps the rails every 5.4 um and takes about 7% of the M5 tracks, which
       signals and clock trunks need
   * - M5 over SRAMs
     - vertical
     - 0.12
     - 2.16
     - crosses each macro's M4 supply stripes often, because a bank draws
       4 mW through them
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - ties the M5 straps together and takes about 14% of the M6 tracks
   * - M7
     - vertical
     - 0.544
     - 10.8
     - carries current between M6 and the mesh on the top signal layer, at
       about 12% of its tracks, so that signals still route on it
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - power only, near the widest pair that a 5.4 um pitch holds with the
       1.0 um spacing of wide wires
   * - M9
     - vertical
     - 1.5
     - 5.0
     - power only, the rails alternating every 2.5 um, so that four straps
       of each rail lie under every bump

M9 straps may be at most 2 um wide, so a bump cannot land on one pad. Next to
a wire 1 um or wider the spacing rule needs 1.0 um, so 2 um straps do not fit
a 2.5 um rail pitch, and 1.5 um is the widest that does. The M9 pitch divides
the 50 um bump pitch, and the straps are lined up with the bump map, so every
footprint holds the same straps of its own rail.

The grid is never thinned to close timing. A path that cannot route past the
straps is fixed by placement or logic, not by the grid.

Bumps and sources
-----------------

The lattice is centred on the die (162.0 x 209.52 um), with three columns and
four rows of bumps and VDD in the south-west corner. Centres are in um from
the die's lower left corner. The committed map (``flow/bumps.csv``) and the
sign-off source points (``signoff/captiva_bq.sources.toml``) are generated
together by ``scripts/make_bumps.py`` from the flow settings.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - y (um)
     - x = 31.0
     - x = 81.0
     - x = 131.0
   * - 179.76
     - VSS
     - VDD
     - VSS
   * - 129.76
     - VDD
     - VSS
     - VDD
   * - 79.76
     - VSS
     - VDD
     - VSS
   * - 29.76
     - VDD
     - VSS
     - VDD

Each bump has a 20 um footprint. The four M9 straps of its rail inside that
footprint, at the bump's centre line, are its source points, so sign-off
feeds each rail at 24 points and the block at 48.

Measured drop
-------------

A first estimate was run on the placed grid with 8 lanes, before the workload
activity existed (``make grid-estimate``). Every net toggled at an activity of
0.2, and the SRAMs drew their specified power, 49.4 mW in all. The platform
gives M8 and M9 no resistance, so the estimate gives them that of M7.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - VDD
     - VSS
     - limit
   * - estimate, activity 0.2, 8 lanes, placed
     - 1.20% (7.6 mV)
     - 1.13% (7.1 mV)
     - 2.4% (15.1 mV)
   * - sign-off, workload at SS, 44.5 mW
     - 1.45% (9.1 mV)
     - 1.14% (7.2 mV)
     - 2.4% (15.1 mV)
   * - own check, 1.25 times full duty
     - 1.82% (11.5 mV)
     - 1.43% (9.0 mV)
     - 3% (18.9 mV)
   * - own check, bound: whole block scaled by the bank duty
     - 5.01%
     - 3.95%
     - 3% (18.9 mV)

The sign-off figures come from ``make signoff`` on a clean checkout of commit
afb14b5 (check ``ir``). The full-duty figures come from ``make ir-full-duty``
on that run's drop map and power. It scales the power of the lane cells by
100/72.3 and that of the bank wrappers' cells by 100/36.1, the duties that the
workload prints. The SRAM macros stay at their specified power, which is
already the power at one access per cycle. The drop at each node is split into
the part drawn by lane and bank cells within one bump pitch and the rest, and
only the first part is scaled. Full duty then draws about 1% more than the
workload, because the SRAMs draw 28.2 mW of the 44.5 mW whatever the duty. The
worst VDD node lies at (117.5, 71.6) um, beside a leaf clock buffer between
bank 1 and the collector; the worst VSS node is the leaf clock buffer
clkbuf_leaf_41_clk at (52.8, 167.4) um, between bank 2 and the lanes. The
first whole run, on a layout stitched differently (commit 6fb6e7f), gave
1.09% and 1.01% at the workload.

The bound row scales the whole block, SRAMs included, by the lowest duty
(36.1%). It overstates the peak because the SRAM figures already count one
access per cycle, and it is given only to show how much the method decides:
it is over the 3% limit and is not the measured figure.

.. image:: ../runs/ir_map.png
   :width: 480
   :alt: static drop at 1.25 times full-duty power, VDD left and VSS right

The picture shows the drop at 1.25 times full-duty power, VDD on the left and
VSS on the right, from blue (least) to red (most); the dark blocks are the
macros. Every figure in this note is an estimate, because the SRAM power is
the requirements' figure and the SRAM views are typical only.
