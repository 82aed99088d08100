Release 1.1
===========

Release 1.1 is commit d743c55. Its layout is that of commit d1104db, whose
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout wrote
``runs/signoff.csv`` (SIGNOFF PASS, 28 passed, every own check passed). On a
fresh clone of d743c55, with an empty build folder and an empty HOME,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran one
after the other. ``--release`` applies the release bars, which allow nothing
open, and judges the ``record`` check against that ``runs/signoff.csv``. Both
passed, in 53 minutes together on 15 cores.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0
   make handoff exit 0

Every own check passed: the four-state reset check on the RTL and on the
routed netlist, the scan shift through all 8 chains, the clock report at SS,
TT and FF in both modes with every clock pin within the 75 ps limit and every
SRAM lead within 15 ps of its target at SS, the drop at 1.25 times peak
(1.73% VDD, 1.97% VSS), the SLVT share (0.9%) and the hand-off view check
(98 items, within 0.7 ps). Each bad input failed as it must, the new one of
the lead check included. The figures equal those of the record run to the
last digit. ``runs/clock-1.1.rst`` gives them against release 1.0.

Hand-off files
--------------

``build/handoff/``, 309 MB in all:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - bytes
     - contents
   * - ``captiva_bq.gds``
     - 93,433,996
     - routed block merged with the kit's cell layouts; SRAM instances empty
   * - ``captiva_bq.lef``
     - 92,747
     - abstract with the pins on their edges and the M9 supply pins
   * - ``captiva_bq_SS.lib``
     - 1,453,766
     - timing model, SS, written in a session of its own
   * - ``captiva_bq_TT.lib``
     - 1,572,139
     - timing model, TT, written in a session of its own
   * - ``captiva_bq_FF.lib``
     - 1,562,038
     - timing model, FF, written in a session of its own
   * - ``captiva_bq.v``
     - 7,118,753
     - routed netlist, without taps and fillers
   * - ``captiva_bq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 67,663,367 / 67,663,368 / 67,663,368
     - parasitics, from the kit's one set of extraction rules
   * - ``captiva_bq_func.sdc``
     - 236,942
     - functional constraints, standalone, with the 75 ps clock path slew limit
   * - ``captiva_bq_shift.sdc``
     - 231,293
     - scan shift constraints, standalone
   * - ``captiva_bq_bumps.csv``
     - 490
     - 12 bumps: rail, centre and 20 x 20 um footprint
   * - ``grid.rst``
     - 4,783
     - the grid note, with the 1.1 drop

What stays open or unchecked
----------------------------

- Clock network power at peak reads 4.05 mW and total power at peak
  44.25 mW, against targets of below 4.02 mW and at most 44.1 mW (1.0's
  figures). Three attempts aimed at power reached at best 4.02 mW and
  44.17 mW on a trial layout that was not released (``runs/clock-1.1.rst``).
- The SRAM macros are the kit's abstracts with typical-only timing views and
  no layout. Timing, power and drop that involve them are estimates, the GDS
  holds no layout inside them, and LVS cannot see into them.
- The SRAM leads are judged at SS only. At TT and FF they are shorter by the
  ratio of the corners' delays.
- Hold at FF keeps 17.9 ps after the 8 ps uncertainty. At the NPU's top, flat
  hold may come out a few ps worse.
- The peak run keeps the lanes 75.9% busy, not every cycle, so the drop at
  1.25 times peak rests on scaling the idle lane and bank cycles.
- No capture mode is constrained, so capture at speed is not signed off.
- Not judged by sign-off: antenna rules, which the kit does not have. The view
  check compares only the functional mode's port arcs, not the clock ports'
  latency and pulse-width arcs.
