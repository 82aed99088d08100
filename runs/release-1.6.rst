Release 1.6
===========

Release 1.6 is commit df4e486. It adds the compact derivative
``captiva_bq_compact`` beside the block of 1.5, whose layout it keeps. The
derivative's layout is that of commit 94046e0, and the record run of commit
8545852 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout) wrote
the ``captiva_bq`` and ``captiva_bq_compact`` rows of ``runs/signoff.csv``
(commit c95128b, SIGNOFF PASS for each, 28 passed). That run was stopped
before its ``captiva_bq_1200`` sign-off ended, so that configuration's rows
are release 1.5's record of the same layout and the same constraints.

The first release run, on a clean clone of commit 62535b1, stopped in its
first minute: both layouts build side by side, and each leg stamps the SRAM
views that they share. Two stamps at once moved one leg's new digest away
under the other, and the block's leg failed.

.. code-block:: text

   mv: cannot stat 'build/libs/inputs.sha256.new': No such file or directory
   make[1]: *** [Makefile:120: build/libs/inputs.sha256] Error 1

Commit df4e486 writes each stamp through a file of the shell's own and keeps
the placed equivalence and the layout comparison in each layout's folder,
which CI and the sign-off's checks also ran side by side in one folder. It
changes no layout. On a fresh clone of df4e486, with an empty build folder
and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` ran one after the other. ``make signoff`` built both layouts from
the RTL to GDS and their views side by side, signed ``captiva_bq`` and
``captiva_bq_compact`` off side by side and then ``captiva_bq_1200``, and ran
each layout's own checks with their bad inputs. ``--release`` applies the
release bars, which allow nothing open, and judges ``record`` against
``runs/signoff.csv``. Both commands passed, in 89 minutes
(5,332 s) together on 15 cores.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0 after 5329 s
   make handoff exit 0 after 5332 s

The last two lines are the run script's. Every sign-off figure of the three
configurations equals its row in ``runs/signoff.csv`` to the six significant
digits that the file keeps, so the 1.2 GHz grade's figures of 1.5 hold for the
1.6 build of the same layout.

Every own check of both layouts passed, and each bad input failed as it must
(28 lines of "as it must" in the block's checks, 19 in the
derivative's). ``make base-digests`` held the block to ``runs/base-1.5.sha256``
and the derivative to ``runs/base-compact-1.6.sha256``, so four clean builds
of the derivative and every build of the block since 1.5 give the same routed
DEF and database. The view check passed 101 items for each configuration.

Figures
-------

The block's figures are release 1.5's (``release-1.5.rst``). The derivative's,
against the block's at the same grade:

.. list-table::
   :header-rows: 1

   * - figure
     - ``captiva_bq_compact``
     - ``captiva_bq``, 1.067 GHz
   * - die
     - 150.768 x 194.4 um, 29,309 um2
     - 162.0 x 209.52 um, 33,942 um2
   * - setup at SS (TT, FF)
     - +26.1 ps (+115.3, +157.7)
     - +102.8 ps (+156.9, +183.8)
   * - hold at FF and SS
     - +15.0 and +34.6 ps
     - +14.5 and +22.6 ps
   * - power at peak draw, SS; clock network
     - 40.76 mW; 3.41 mW
     - 41.64 mW; 3.65 mW
   * - leakage at SS
     - 0.263 mW
     - 0.481 mW
   * - static IR drop at peak, VDD and VSS
     - 1.10% and 1.10%
     - 1.43% and 1.54%
   * - static IR drop at 1.25 times peak, VDD and VSS
     - 1.68% and 1.60%
     - 2.08% and 1.95%
   * - ``clk`` latency at SS, TT, FF
     - 232.3, 176.5, 144.9 ps
     - 234.7, 177.8, 146.2 ps
   * - worst clock pin slew at SS
     - 57.1 ps
     - 59.9 ps
   * - SLVT share, routed (largest at any stage)
     - 2.0% (3.9% at synthesis)
     - 5.9% (7.5% at synthesis)
   * - hold buffers, all and scan shift only
     - 1,761 and 606
     - 1,687 and 923
   * - cells at synthesis; placed cells, cell area
     - 52,883; 58,735, 8,700 um2
     - 55,312; 62,260, 8,991 um2
   * - row fill at synthesis and final
     - 59.9% and 70.8%
     - 45.3% and 53.9%

``compact-1.6.rst`` and ``closure-compact-1.6.rst`` give the derivative's trial,
attempts, power census, drop and closure.

Hand-off files
--------------

``make handoff`` found every view of both layouts up to date from ``make
signoff`` and exited 0. The block's views in ``build/handoff/`` are release
1.5's files (``release-1.5.rst``). The derivative's stand in
``build/compact/handoff/`` under the name ``captiva_bq_compact``: the GDS, its
own LEF abstract, the timing models at SS, TT and FF, the routed netlist, the
parasitics of each corner, the ``func`` and ``shift`` constraints, the bump map,
the scan chain order and the grid note.

What stays open or unchecked
----------------------------

- The derivative's ``clk`` register spread at SS is 23.7 ps against the
  20.9 ps bound (``signoff/pending``, ``compact-1.6.rst``).
- Setup at 0.833 ns on the block misses the +25 ps target at +6.5 ps
  (``signoff/pending``, ``speed-1.5.rst``).
- The derivative keeps 1.1 ps of setup and 1.0 ps of hold over the targets.
- Sign-off runs two configurations at a time, because three side by side
  took more than the build machine's 47 GB.
- As in 1.5: SRAM views typical only, SRAM leads judged at SS only, the peak
  run's 75.9% lane duty scaled for the drop at 1.25 times peak, no dynamic
  drop, no capture mode, no antenna rules, 18 of 20 control mutants caught
  (the two survivors answered by ``make gate-duty`` and ``make
  table-contest``), and 173 of the block's equivalence points rest on random
  simulation.
