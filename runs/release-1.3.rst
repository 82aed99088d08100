Release 1.3
===========

Release 1.3 is commit 24f3dfc. Its layouts are those of commit d25ba63, whose
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout wrote both
configurations' rows of ``runs/signoff.csv`` (SIGNOFF PASS for
``captiva_bq``, 28 passed, and for ``captiva_bq_eco``, 29 passed, every own
check passed, 102 minutes). The commits between them change documents and the
change's goals, not the layouts. On a fresh clone of 24f3dfc, with an empty
build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make handoff`` ran one after the other. ``make signoff`` rebuilt the
1.2 base from the RTL and signed it off as released, then built the change on
it and signed that off with ``signoff/captiva_bq_eco.toml``. ``--release``
applies the release bars, which allow nothing open, and judges ``record``
against that ``runs/signoff.csv``. Both commands passed, in 96 minutes together on
15 cores (``make handoff`` took 4 s, the views being built already).

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 302 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 0
   make handoff exit 0

Every own check passed on both layouts: the four-state reset check on the RTL
and on the routed netlist, the scan shift through all 8 chains, the clock
report at SS, TT and FF in both modes (worst clock pin 67.5 ps at SS on the
change, every SRAM lead within 15 ps of its target at SS), the drop at 1.25
times peak (1.85% VDD, 1.65% VSS), the SLVT share (1.1%), the spare check
(with the patch list on the change: 48 spares used, 672 left) and the
hand-off view check (98 items, within 0.61 ps). On the change also: the
counter proof, the clock pins against the base (within 0.25 ps), the views
against 1.2's (the same LEF abstract) and the GDS against 1.2's (masks M2 to
M6 and V1 to V5). Each bad input failed as it must: the ten of the base, and
on the change the four of the spare check (28 lines of "as it must" in all), the 1.2 RTL for the counter proof,
a clock pin shifted by 1 ps, an abstract with one line changed, and a GDS with
an Active rectangle added and one with a cell moved. Every sign-off figure
equals the record run's.

The change
----------

``runs/eco-1.3.rst`` records the change. Sign-off's ``frozen`` check against
the rebuilt base, in this run::

    pass ports: 0 changes
    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass layer/V6: 0 changes
    pass layer/M7: 0 changes
    pass layer/V7: 0 changes
    pass layer/M8: 0 changes
    pass layer/V8: 0 changes
    pass layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=98

The patch's 98 nets are its 48 new nets, 43 signal nets of 1.2 whose pins it
changes and the 7 tie nets that its spares leave. The masks that change are
M2, M3, M4, M5, M6 and V1 to V5. The patch's 48 spares and its worst slacks
(setup +160.8 ps at SS, hold +44.2 ps at FF) are in the change record.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup at SS
     - +41.0 ps
     - +40.1 ps
   * - hold at FF and SS
     - +15.4 and +41.9 ps
     - +15.4 and +41.9 ps
   * - worst clock pin slew at SS
     - 67.4 ps (``apb_pclk`` root)
     - 67.5 ps (``apb_pclk`` root)
   * - power at peak draw, SS
     - 44.36 mW
     - 44.36 mW
   * - clock network power at peak draw, SS
     - 4.09 mW
     - 4.09 mW
   * - static IR drop at peak, VDD and VSS
     - 1.46% and 1.23%
     - 1.46% and 1.23%

Rebuild
-------

The record run and this release run gave the same change's layout: the
routed DEF and database under ``build/eco/route/`` have the same digests
(DEF ``71cb1595...``, database ``e9701d4b...``), which are also those of the working build that the change record
describes. The base both runs rebuilt passed the digest check of
``runs/base-1.2.sha256``.

Hand-off files
--------------

``make handoff`` writes the views of the 1.3 layout to ``build/eco/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - bytes
     - contents
   * - ``captiva_bq.gds``
     - 78,245,996
     - routed block merged with the kit's cell layouts, decaps and the rewired spares included; SRAM instances empty
   * - ``captiva_bq.lef``
     - 92,751
     - abstract, the same file as 1.2's
   * - ``captiva_bq_SS.lib``
     - 1,444,628
     - timing model, SS, written in a session of its own
   * - ``captiva_bq_TT.lib``
     - 1,539,258
     - timing model, TT, written in a session of its own
   * - ``captiva_bq_FF.lib``
     - 1,529,326
     - timing model, FF, written in a session of its own
   * - ``captiva_bq.v``
     - 7,156,058
     - routed netlist with the spare cells as rewired, without taps, decaps and fillers
   * - ``captiva_bq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 67,580,707 / 67,580,706 / 67,580,751
     - parasitics, from the kit's one set of extraction rules
   * - ``captiva_bq_func.sdc``
     - 238,914
     - functional constraints, standalone, with the 75 ps clock path slew limit
   * - ``captiva_bq_shift.sdc``
     - 229,165
     - scan shift constraints, standalone
   * - ``captiva_bq_bumps.csv``
     - 490
     - 12 bumps: rail, centre and 20 x 20 um footprint
   * - ``grid.rst``
     - 5,031
     - the grid note

What stays open or unchecked
----------------------------

- ``PARITY_DROPS`` is saturated once in the bench, in ``drop_reset``. A second
  storm after an apply would pass the run's watchdog; the proof covers the
  clear from any value.
- The ``clk`` to ``scan_out[0]`` arc of the views is up to 69.4 ps slower at SS
  than 1.2's, because the last flop of chain 0 is a counter bit that now also
  drives the patch. It is timed in scan shift only, against 5 ns.
- The new wires pass the APB input nets in the north-west corner, so the APB
  inputs' constraints in the views move by up to 23.1 ps at SS, against a 5 ns
  budget.
- The clock pin comparison counts the coupling to new wires as grounded
  capacitance; an aggressor switching against a clock wire is not modelled.
- Clock network power at peak (4.09 mW) and total power at peak (44.36 mW)
  miss their targets of below 4.02 mW and at most 44.1 mW, as in 1.1 and 1.2.
- The SRAM macros are the kit's abstracts with typical-only timing views and
  no layout, so timing, power and drop that involve them are estimates, and
  LVS does not see into them. The SRAM leads are judged at SS only.
- The peak run keeps the lanes 75.9% busy, so the drop at 1.25 times peak
  rests on scaling the idle cycles. Dynamic drop is not analysed.
- No capture mode is constrained, so capture at speed is not signed off. The
  kit has no antenna rules, so antennas are not judged.
