Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
afb14b5, with an empty build folder: synthesis through GDS and the hand-off
views, the sign-off command in both modes at SS, TT and FF, then the project's
own checks and their bad inputs. It took 40 minutes on 15 cores. The stitch
fix of commit 980049d was in, so the crossing failure of the first whole run
(`signoff_first.rst`) is gone, and the run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 250 s
   PASS  ir           2 of 2 items passed, 1239 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN captiva_bq (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the throughput goal: 5,396 cycles against the locked
5,120, which the plan relocks at 9,216 for four lanes (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (6fb6e7f)
     - clean checkout (afb14b5)
   * - setup slack at SS / TT / FF
     - +23.7 / +109.2 / +153.7 ps
     - +16.9 / +103.5 / +146.4 ps
   * - hold slack at FF / SS
     - +6.6 / +23.5 ps
     - +8.4 / +29.3 ps
   * - clock latency, skew at SS
     - 249.5, 14.7 ps
     - 281.2, 22.5 ps
   * - port skew
     - 6.8 ps
     - 4.6 ps
   * - placed cells, utilisation
     - 52,239, 56.1%
     - 52,882, 56.3%
   * - static drop at the workload, VDD / VSS
     - 1.09% / 1.01%
     - 1.45% / 1.14%
   * - drop at 1.25 times full duty, VDD / VSS
     - 1.41% / 1.27%
     - 1.82% / 1.43%
   * - power at SS
     - 44.5 mW
     - 44.5 mW
   * - SLVT share
     - 1.0%
     - 0.8%

The own checks all passed: the four-state reset check on the RTL and on the
routed netlist, the scan shift through all 8 chains, the clock report at SS,
TT and FF in both modes, the drop at 1.25 times full duty, and the SLVT share.
Each bad input failed as it must. The VDD drop rose because the leaf clock
buffers moved with the new stitch; the worst VDD node now lies beside a leaf
buffer between bank 1 and the collector.
