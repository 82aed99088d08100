Release 1.0
===========

Release 1.0 is commit c285c0e. On a fresh clone of it, with an empty build
folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` ran one after the other. ``--release`` applies the release
bars, which allow nothing open, and judges the ``record`` check against the
``runs/signoff.csv`` that the closing run of commit 91b962f wrote. Both
passed, in 55 minutes together on 15 cores.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0
   make handoff exit 0

Every own check passed: the four-state reset check on the RTL and on the
routed netlist, the scan shift through all 8 chains, the clock report at SS,
TT and FF in both modes, the drop at 1.25 times peak (1.79% VDD, 1.42% VSS),
the SLVT share (0.8%) and the hand-off view check (98 items). Each bad input
failed as it must. ``make handoff`` after ``make signoff`` found every view
built and checked, and rebuilt nothing. The figures equal those of the closing
run to the last digit (``runs/signoff_closing.rst``).

Hand-off files
--------------

``build/handoff/``, 293 MB in all:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - bytes
     - contents
   * - ``captiva_bq.gds``
     - 92,536,088
     - routed block merged with the kit's cell layouts; SRAM instances empty
   * - ``captiva_bq.lef``
     - 92,747
     - abstract with the pins on their edges and the M9 supply pins
   * - ``captiva_bq_SS.lib``
     - 1,553,014
     - timing model, SS, written in a session of its own
   * - ``captiva_bq_TT.lib``
     - 1,543,239
     - timing model, TT, written in a session of its own
   * - ``captiva_bq_FF.lib``
     - 1,560,945
     - timing model, FF, written in a session of its own
   * - ``captiva_bq.v``
     - 7,010,445
     - routed netlist, without taps and fillers
   * - ``captiva_bq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 67,160,695 / 67,160,694 / 67,160,741
     - parasitics, from the kit's one set of extraction rules
   * - ``captiva_bq_func.sdc``
     - 233,863
     - functional constraints, standalone
   * - ``captiva_bq_shift.sdc``
     - 237,908
     - scan shift constraints, standalone
   * - ``captiva_bq_bumps.csv``
     - 490
     - 12 bumps: rail, centre and 20 x 20 um footprint
   * - ``grid.rst``
     - 4,783
     - the grid note

What stays open or unchecked
----------------------------

- The SRAM macros are the kit's abstracts with typical-only timing views and
  no layout. Timing, power and drop that involve them are estimates, the GDS
  holds no layout inside them, and LVS cannot see into them.
- The SRAM clock pins lead the register mean by 73 to 136 ps at SS, against
  the plan's 40 ps. Timing passes at every corner, and ``runs/closure.rst``
  gives the change that would bring them nearer.
- Hold at FF keeps 8.4 ps after the 8 ps uncertainty. At the NPU's top, flat
  hold may come out a few ps worse.
- The peak run keeps the lanes 75.9% busy, not every cycle, so the drop at
  1.25 times peak rests on scaling the idle lane and bank cycles.
- No capture mode is constrained, so capture at speed is not signed off.
- Not judged by sign-off: antenna rules, which the kit does not have. The view
  check compares only the functional mode's port arcs, not the clock ports'
  latency and pulse-width arcs.
