Release 1.7
===========

Release 1.7 is commit e6c39f4. ``pt_ready``, ``qry_ready`` and ``apb_pready``
are masked with the synchronised reset of their domain, so that no port takes a
transfer at an edge at which the reset already clears the logic behind it, and
both layouts are built again from that RTL with the floorplans, pins, bumps,
grid and SRAM leads of 1.6 (``layouts-1.7.rst``). Their digests are in
``base-1.7.sha256`` (the block) and ``base-compact-1.7.sha256`` (the
derivative). The record run of commit 64a70f2 wrote the three configurations'
rows of ``runs/signoff.csv`` (commit d6404b6). The commits from 64a70f2 to
e6c39f4 change documents, the record rows and ``eco/`` (release 1.3's
metal-only change, kept as it ran and read by nothing in the build).

On a fresh clone of e6c39f4, with an empty build folder and an empty HOME,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran one
after the other. ``make signoff`` built both layouts from the RTL to GDS and
their views side by side, signed ``captiva_bq`` and ``captiva_bq_compact`` off
side by side and then ``captiva_bq_1200``, and ran each layout's own checks
with their bad inputs. ``--release`` applies the release bars, which allow
nothing open, and judges ``record`` against ``runs/signoff.csv``.
Both commands passed, in 85 minutes (5,105 s) together on 15 cores.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0 after 5103 s
   make handoff exit 0 after 5105 s

The last two lines are the run script's. Every sign-off figure of the three
configurations equals its row in ``runs/signoff.csv`` to the six significant
digits that the file keeps.

Every own check of both layouts passed, ``make check-spares`` among them, and
each bad input failed as it must (28 lines of "as it must" in the block's
checks, 19 in the derivative's). ``make base-digests`` held the block to
``runs/base-1.7.sha256`` and the derivative to ``runs/base-compact-1.7.sha256``,
so the working builds, the record run and the release run give the same
routed DEF and database. The view check passed 101 items for each
configuration, within 0.68 ps on the block and 0.89 ps on the derivative.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``captiva_bq``, 1.067 GHz
     - ``captiva_bq_1200``, 1.2 GHz
     - ``captiva_bq_compact``, 1.067 GHz
   * - setup at SS (TT, FF)
     - +110.7 ps (+165.0, +189.8)
     - +10.5 ps (+61.0, +85.8)
     - +23.1 ps (+116.4, +158.9)
   * - hold at FF and SS
     - +14.7 and +28.2 ps
     - the same
     - +16.7 and +42.5 ps
   * - power at peak draw, SS; clock network; leakage
     - 41.69; 3.52; 0.530 mW
     - 46.83; 3.95; 0.530 mW
     - 41.24; 3.77; 0.274 mW
   * - static IR drop at peak, VDD and VSS
     - 1.24% and 1.35%
     - 1.40% and 1.52%
     - 1.39% and 1.24%
   * - static IR drop at 1.25 times peak, VDD and VSS
     - 1.97% and 1.79% (52.68 mW)
     - 2.22% and 2.01% (59.17 mW)
     - 1.75% and 1.56% (52.11 mW)
   * - ``clk`` latency at SS, TT, FF
     - 232.6, 177.4, 146.7 ps
     - the same
     - 232.3, 175.6, 144.4 ps
   * - ``clk`` mean insertion and spread at SS; worst clock pin slew
     - 252.2 and 22.2 ps; 61.2 ps
     - the same
     - 251.7 and 21.1 ps; 74.1 ps
   * - SLVT share, routed (largest at any stage)
     - 5.7% (9.1% at synthesis)
     - the same
     - 2.3% (4.0% at synthesis)
   * - cells at synthesis; placed cells, cell area
     - 55,827; 62,828, 9,015 um2
     - the same
     - 52,714; 59,294, 8,790 um2
   * - spares
     - 840 in 35 groups, worst 28.9 um
     - the same
     - 720 in 29 groups, worst 28.4 um
   * - hold buffers, all and scan shift only
     - 1,667 and 926
     - the same
     - 2,022 and 443

The figures are those of the record run, which the release run repeats
(above); the drop at 1.25 times peak, the clock report, the SLVT share and the
spares come from the own checks, and the hold buffers from ``make
closure-report`` on the record runs' builds (``layouts-1.7.rst``).

Hand-off files
--------------

``make handoff`` found every view of both layouts up to date from ``make
signoff`` and exited 0. The block's views stand in ``build/handoff/`` and the
derivative's in ``build/compact/handoff/``: the GDS, the LEF abstract, the
timing models at SS, TT and FF (the block's for both grades), the routed
netlist, the parasitics of each corner, the ``func`` and ``shift`` constraints
(the block's for both grades), the bump map, the scan chain order and the grid
note. The block's LEF abstract is still release 1.3's file (``make
lef-against-1.3``), and the derivative's equals 1.6's (``6fc45ddd...``), since
neither outline nor pins changed.

What stays open or unchecked
----------------------------

- Setup at 0.833 ns on the block misses the +25 ps target at +10.5 ps, on
  ``grp_ready`` into the output head's ``spare_valid``, whose last gate the
  routed ECO slowed for hold (``signoff/pending``).
- The derivative's setup misses the +25 ps target at +23.1 ps, on
  ``pt_valid`` into the binning table logic, which the flow's timer reads
  12 ps better than sign-off.
- The ``clk`` register spread at SS is 22.2 ps on the block and 21.1 ps on
  the derivative, against 20.9 ps (the derivative's in ``signoff/pending``).
- The derivative's worst clock pin slew at SS is 74.1 ps, within the SDC's
  75 ps but not 5 ps under it.
- An apply whose transfer completes at the edge before the APB reset takes
  effect is answered without ``PSLVERR`` and then lost; the interface allows
  it. ``scan_en`` is timed in no mode.
- As in 1.6: SRAM views typical only, SRAM leads judged at SS only, the peak
  run's 75.9% lane duty scaled for the drop at 1.25 times peak, no dynamic
  drop, no capture mode, no antenna rules, 18 of 20 control mutants caught
  (the two survivors answered by ``make gate-duty`` and ``make
  table-contest``), and sign-off runs two configurations at a time.
- Sign-off's ``rtl`` check proves 10,007 of the block's 10,180 register next
  states equal to the RTL and 9,999 of the derivative's, and finds the rest
  equal in 64 random runs of 20,000 cycles, not by proof.
