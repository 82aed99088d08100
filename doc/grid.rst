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
   * - sign-off, peak run at SS, 1.067 GHz, 41.52 mW
     - 1.27% (7.97 mV)
     - 1.44% (9.07 mV)
     - 2.4% (15.1 mV)
   * - own check, 1.25 times peak, 1.067 GHz, 52.46 mW
     - 1.97% (12.39 mV)
     - 1.82% (11.46 mV)
     - 3% (18.9 mV)
   * - sign-off, peak run at SS, 1.2 GHz, 46.64 mW
     - 1.42% (8.96 mV)
     - 1.62% (10.20 mV)
     - 2.4% (15.1 mV)
   * - own check, 1.25 times peak, 1.2 GHz, 58.93 mW
     - 2.21% (13.93 mV)
     - 2.04% (12.88 mV)
     - 3% (18.9 mV)

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 7b0f37e (sign-off's ``ir`` check at each grade, and ``make
ir-full-duty`` on its drop maps and power), the layout with the digests of
``runs/base-1.8.sha256``. The SRAMs draw 28.17 mW of the peak run at 1.067 GHz
and 31.69 mW at 1.2 GHz whatever the duty, and filling in the lanes' and
banks' idle cycles adds about 1%. At 1.25 times peak, at both grades, the
worst VDD node is an SRAM clock pad buffer at (117.2, 207.1) um in the channel
beside result buffer 1, and the worst VSS node another at (52.1, 206.3) um,
both at the north edge.

.. image:: ../runs/ir_VDD_peak-1.8.png
   :width: 240
   :alt: VDD static drop at 1.25 times peak, 1.067 GHz

.. image:: ../runs/ir_VSS_peak-1.8.png
   :width: 240
   :alt: VSS static drop at 1.25 times peak, 1.067 GHz

.. image:: ../runs/ir_VDD_peak-1200-1.8.png
   :width: 240
   :alt: VDD static drop at 1.25 times peak, 1.2 GHz

.. image:: ../runs/ir_VSS_peak-1200-1.8.png
   :width: 240
   :alt: VSS static drop at 1.25 times peak, 1.2 GHz

Each map shows one rail's drop at 1.25 times peak, the first two at
1.067 GHz and the last two at 1.2 GHz, from blue at none to red at the 3%
limit, with the worst node ringed and the scale in mV. The dark blocks are
the SRAMs. Every figure here is an estimate, because the SRAM power is the
requirements' figure and the SRAM views are typical only.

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
at SS. The figures come from the same record run of commit 7b0f37e
(sign-off's ``ir`` check and ``make ir-full-duty``), a layout with the digests
of ``runs/base-compact-1.8.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - VDD
     - VSS
     - limit
   * - sign-off, peak run at SS, 41.22 mW
     - 1.39% (8.77 mV)
     - 1.24% (7.83 mV)
     - 2.4% (15.1 mV)
   * - own check, 1.25 times peak, 52.08 mW
     - 1.75% (11.05 mV)
     - 1.55% (9.78 mV)
     - 3% (18.9 mV)

At 1.25 times peak the worst VDD node is a leaf clock buffer at (106.3, 68.3)
um and the worst VSS node a logic cell at (106.3, 52.4) um. Filling in the
idle lane and bank cycles adds 0.44 mW to the peak run's 41.22 mW. With six bumps a rail the drop stays below the block's at the
same grade.

.. image:: ../runs/ir_VDD_peak-compact-1.8.png
   :width: 240
   :alt: VDD static drop of the compact derivative at 1.25 times peak

.. image:: ../runs/ir_VSS_peak-compact-1.8.png
   :width: 240
   :alt: VSS static drop of the compact derivative at 1.25 times peak
