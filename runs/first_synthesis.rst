First synthesis and the lane count
==================================

The whole design was synthesized at SS with the register policy that keeps
every register by name (``make synth``, commit c12d561). The plan sets
``LANES`` to the value whose cell count comes nearest the planned 50,000.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - cell area (um2)
     - SLVT share
     - distance from 50,000
   * - 8
     - 53,484
     - 9,981
     - 7,495.4
     - 7.0%
     - 3,484
   * - 4
     - 48,297
     - 9,301
     - 6,749.2
     - 5.4%
     - 1,703

Four lanes come nearer, so the package sets ``LANES`` = 4 (commit 448122a).
A lane is about 1,100 cells, a quarter of the plan's estimate of 4,000,
because the lane saturates each difference beyond the largest radius (4,096)
and squares 13-bit magnitudes. The throughput goal for four lanes is 9,216
cycles (18 a group). The locked limit still reads 5,120, the figure for eight
lanes, so ``goals`` stays open with that reason in ``signoff/pending``.

Lane alone at SS
----------------

``make lane-synth`` synthesizes ``bq_lane`` alone at 0.937 ns with 28 ps
uncertainty and 5% derate (review finding R6): 1,114 cells, 169 flops,
SLVT 12.8%. Slack is +30 ps by the synthesis estimate of the layout and
+69.7 ps in the open timer on the netlist with ideal clocks. The worst path
is the squarer stage, from the registered differences (E3) to the partial
products (E4).

What was not run
----------------

The count was taken with one synthesis effort setting (high). At medium
effort both counts were about 2,000 higher, and four lanes still came nearer.
