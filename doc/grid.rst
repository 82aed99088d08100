Captiva-BQ grid note
====================

Captiva-BQ is fed from the package's core bumps straight above it, with no
ring. VDD and VSS each have six bumps on a 50 um lattice, and a mesh on M8
and M9 carries the current down through M7, M6 and M5 straps to the M1 and M2
rails of the cell rows and to the M4 supply stripes of the ten SRAMs. The grid
is signed off at SS, where the supply is 0.63 V.

Budget
------

The specification allows a static drop of 3% per rail at 1.25 times peak
draw, which is 2.4% (15.1 mV) at peak draw itself, because static drop is
linear in current. The budget covers the drop from the bumps to the cells
only. In the NPU the drop in the package and bumps adds to it, so you must
budget that at the top.

Peak draw is grouping on a dense tile with the radius at a full cell. The
testbench's peak run (``+test=peak``) does that with 256 centroids that each
walk all 27 cells, and sign-off takes the power and drop of its window on the
final netlist. Its lanes work 75.9% and its banks 38.0% of the window (in
words), because a bank passes at most one word every two cycles at 4 lanes and
contexts wait for each other's banks. ``make ir-full-duty`` therefore scales
the lane and bank cells to full duty before it takes 1.25 times the power.
The Captiva-BQ specification (Power grid and bumps) derives both.

Straps
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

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
     - taps the rails often and takes about 7% of the tracks that signals
       and clock trunks need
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
     - ties the M5 straps together at about 14% of the tracks
   * - M7
     - vertical
     - 0.544
     - 10.8
     - carries the current from the mesh to M6 at about 12% of the tracks,
       so that signals still route on the top signal layer
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - power only, near the widest pair that the pitch holds
   * - M9
     - vertical
     - 1.5
     - 5.0
     - power only, the rails alternating every 2.5 um, so that four straps
       of each rail lie under every bump

The grid is never thinned to close timing.

Bumps
-----

The lattice is centred on the die (162.0 x 209.52 um), with three columns and
four rows and VDD at the south-west bump. Centres are in um from the die's
lower left corner. Each bump has a 20 um footprint, and the four M9 straps of
its rail inside it, at its centre line, are its source points in sign-off, so
each rail is fed at 24 points. ``scripts/make_bumps.py`` generates the map
(``flow/bumps.csv``) and the source points together from the flow settings.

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

Measured drop
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - VDD
     - VSS
     - limit
   * - sign-off, peak run at SS, 44.4 mW
     - 1.46% (9.2 mV)
     - 1.23% (7.7 mV)
     - 2.4% (15.1 mV)
   * - own check, 1.25 times peak, 55.9 mW
     - 1.85% (11.7 mV)
     - 1.65% (10.4 mV)
     - 3% (18.9 mV)

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 0a48487, the layout of release 1.2 (sign-off's ``ir``
check, and ``make ir-full-duty`` on its drop maps and power). The SRAMs draw
28.2 mW of the peak run's 44.4 mW whatever the duty, and filling in the
lanes' and banks' idle cycles adds 0.8%. The worst VDD node lies at
(117.6, 75.3) um, at a leaf clock buffer against bank 1's east halo. The
worst VSS node at peak lies at (117.6, 122.6) um, at a leaf clock buffer
against bank 3's south-east corner, and at 1.25 times peak at
(117.2, 206.8) um, at an SRAM clock pad buffer in the channel beside result
buffer 1, whose rows are new in 1.2. Release 1.1 read 1.35% and
1.55% at peak. Both rails are far from the limit, so the peak run settles the
question of the grid at peak, and no bound that scales the whole block is
needed.

.. image:: ../runs/ir_VDD_peak-1.2.png
   :width: 240
   :alt: VDD static drop at 1.25 times peak

.. image:: ../runs/ir_VSS_peak-1.2.png
   :width: 240
   :alt: VSS static drop at 1.25 times peak

Each map shows one rail's drop at 1.25 times peak, from blue at none to red
at the 3% limit, with the worst node ringed and the scale in mV. The dark
blocks are the SRAMs. Every figure here is an estimate, because the SRAM power
is the requirements' figure and the SRAM views are typical only.

Compact derivative
------------------

The compact derivative (``captiva_bq_compact``, die 150.768 x 194.4 um) has
the block's grid, every layer, width, pitch and offset unchanged, under its
own bump map. The lattice is counted from the core and the 20 um footprint,
so it keeps three columns and four rows, six bumps a rail, with VDD at the
south-west bump (``flow/bumps_compact.csv``, and the map of the hand-off).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - y (um)
     - x = 25.384
     - x = 75.384
     - x = 125.384
   * - 172.2
     - VSS
     - VDD
     - VSS
   * - 122.2
     - VDD
     - VSS
     - VDD
   * - 72.2
     - VSS
     - VDD
     - VSS
   * - 22.2
     - VDD
     - VSS
     - VDD

Its drop is measured as the block's, on its own layout and its own peak run
at SS. The figures come from the derivative's sign-off run on commit 94046e0
and ``make ir-full-duty`` on its drop maps and power, a layout with the
digests of ``runs/base-compact-1.6.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - VDD
     - VSS
     - limit
   * - sign-off, peak run at SS, 40.76 mW
     - 1.10% (6.95 mV)
     - 1.10% (6.90 mV)
     - 2.4% (15.1 mV)
   * - own check, 1.25 times peak, 51.52 mW
     - 1.68% (10.60 mV)
     - 1.60% (10.11 mV)
     - 3% (18.9 mV)

At 1.25 times peak the worst nodes of both rails lie at the north edge, west of
the north-east result buffer (105.98, 191.97 um), at an output buffer
and an SRAM clock pad buffer. Filling in the idle lane and bank cycles adds
0.45 mW to the peak run's 40.76 mW. With six bumps a rail the drop stays
below the block's at the same grade (2.08% and 1.95% at 1.25 times peak).

.. image:: ../runs/ir_VDD_peak-compact-1.6.png
   :width: 240
   :alt: VDD static drop of the compact derivative at 1.25 times peak

.. image:: ../runs/ir_VSS_peak-compact-1.6.png
   :width: 240
   :alt: VSS static drop of the compact derivative at 1.25 times peak
