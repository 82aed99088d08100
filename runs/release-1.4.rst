Release 1.4
===========

Release 1.4 is commit 914d861. Its layout is that of commit a5e4a4c, whose
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout wrote the
``captiva_bq`` rows of ``runs/signoff.csv`` (SIGNOFF PASS, 28 passed, every
own check passed, 57 minutes). Commit 914d861 adds that file and
``runs/base-1.4.sha256``, and changes nothing that builds the layout. On a
fresh clone of 914d861, with an empty build folder and an empty HOME,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran one
after the other. ``make signoff`` built the block from the RTL to GDS and its
views, ran the sign-off command with ``signoff/captiva_bq.toml`` and then the
project's own checks with their bad inputs. ``--release`` applies the release
bars, which allow nothing open, and judges ``record`` against that
``runs/signoff.csv``. Both commands passed, in 57 minutes (3,444 s) together on 15 cores.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0
   make handoff exit 0

Every own check passed: the four-state reset check on the RTL and on the
routed netlist, the scan shift through all 8 chains of the final chain list,
the clock report at SS, TT and FF in both modes (worst clock pin 63.4 ps at
SS, every SRAM lead within 15 ps of its target at SS), the drop at 1.25 times
peak (1.63% VDD, 1.48% VSS), the SLVT share (0.7%), the spare check (696
spares in 29 groups, LVT as placed), the floorplan and scan check of the final
layout, the counter proof, the clock gate proof, the LEF abstract against
1.3's digest and the hand-off view check (98 items, within 0.74 ps). Each bad
input failed as it must (22 lines of "as it must"): the reset check's,
the scan shift's, the clock report's two, the drop's, the view check's, the
rebuild comparison's, the spare check's four, the hold census's, the final
chain list's, the counter proof's, the gate proof's, the abstract's, the view
comparison's, the digest check's, the clock pin comparison's, the GDS
comparison's two and the spare check's with a patch list. Every sign-off
figure equals the record run's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - power at peak draw, SS
     - 44.36 mW
     - 40.07 mW
   * - clock network power at peak draw, SS
     - 4.09 mW
     - 3.08 mW
   * - leakage at SS
     - 0.265 mW
     - 0.208 mW
   * - power in the sustained workload (simulated)
     - 44.70 mW
     - 40.52 mW
   * - ``clk`` latency at SS, TT, FF
     - 221.3, 169.9, 141.3 ps
     - 233.4, 176.2, 144.7 ps
   * - ``apb_pclk`` latency at SS
     - 221.6 ps
     - 245.3 ps
   * - setup at SS
     - +40.1 ps
     - +34.1 ps
   * - hold at FF and SS
     - +15.4 and +41.9 ps
     - +15.3 and +40.2 ps
   * - worst clock pin slew at SS
     - 67.5 ps (``apb_pclk`` root)
     - 63.4 ps (``apb_pclk`` root)
   * - hold buffers, all and scan shift only
     - 1,771 and 1,242
     - 817 and 361
   * - placed cells, cell area
     - 54,422, 8,093 um2
     - 53,696, 8,037 um2
   * - static IR drop at peak, VDD and VSS
     - 1.46% and 1.23%
     - 1.12% and 1.18%

The power census by class before and after is in ``power-1.4.rst``, and the
worst paths and the hold buffer census in ``closure-1.4.rst``.

Rebuild
-------

The working build of the same flow, the record run and this release run gave
the same layout: the routed DEF and database under ``build/route/`` have the
same digests (DEF ``56957dc8...``, database ``00f19c98...``), which
``runs/base-1.4.sha256`` holds and ``make base-digests`` checked in this
run's checkout.

Hand-off files
--------------

``make handoff`` writes the views of the 1.4 layout to ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - bytes
     - contents
   * - ``captiva_bq.gds``
     - 79,769,554
     - routed block merged with the kit's cell layouts, decaps included; SRAM instances empty
   * - ``captiva_bq.lef``
     - 92,751
     - abstract, the same file as 1.3's (``make lef-against-1.3``)
   * - ``captiva_bq_SS.lib``
     - 1,530,623
     - timing model, SS, written in a session of its own
   * - ``captiva_bq_TT.lib``
     - 1,487,746
     - timing model, TT, written in a session of its own
   * - ``captiva_bq_FF.lib``
     - 1,544,540
     - timing model, FF, written in a session of its own
   * - ``captiva_bq.v``
     - 7,087,702
     - routed netlist, without taps, decaps and fillers
   * - ``captiva_bq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 65,919,606 / 65,919,603 / 65,919,648
     - parasitics, from the kit's one set of extraction rules
   * - ``captiva_bq_func.sdc``
     - 230,030
     - functional constraints, standalone, with the 75 ps clock path slew limit
   * - ``captiva_bq_shift.sdc``
     - 242,139
     - scan shift constraints, standalone
   * - ``captiva_bq_bumps.csv``
     - 490
     - 12 bumps: rail, centre and 20 x 20 um footprint
   * - ``captiva_bq_scan_chains.csv``
     - 607,059
     - the order of the 8 scan chains as the clock step wrote it
   * - ``grid.rst``
     - 5,031
     - the grid note

What stays open or unchecked
----------------------------

- The ``clk`` latency at SS is 12.1 ps above 1.3's, against the 10 ps that
  the release aimed at; TT (+6.3 ps) and FF (+3.4 ps) meet it. The tree
  builder's insertion follows the placement by up to 15 ps from one layout to
  the next, and no attempt aimed at it. The ``apb_pclk`` latency is 23.7 ps
  above 1.3's at SS, because the APB delay chain ends one buffer past the
  ``clk`` mean.
- Setup at SS is +34.1 ps against +40.1 in 1.3, since the leakage step spends
  slack down to each stage's repair margin.
- ``PARITY_DROPS`` is saturated once in the bench, in ``drop_reset``. A second
  storm after an apply would pass the run's watchdog; the counter proof covers
  the clear from any value.
- The sustained workload draws 0.48 mW more than the peak run in the cells, so
  the peak run is not the block's highest draw.
- The SRAM macros are the kit's abstracts with typical-only timing views and
  no layout, so timing, power and drop that involve them are estimates, and
  LVS does not see into them. The SRAM leads are judged at SS only.
- The peak run keeps the lanes 75.9% busy, so the drop at 1.25 times peak
  rests on scaling the idle cycles. Dynamic drop is not analysed.
- No capture mode is constrained, so capture at speed is not signed off. The
  kit has no antenna rules, so antennas are not judged.
