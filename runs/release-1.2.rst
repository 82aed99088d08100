Release 1.2
===========

Release 1.2 is commit 6e50979. Its layout is that of commit 0a48487, whose
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout wrote
``runs/signoff.csv`` (SIGNOFF PASS, 28 passed, every own check passed). The
commits between them change documents and scripts outside the layout flow,
so no stage of the layout reruns. On a fresh clone
of 6e50979, with an empty build folder and an empty HOME, ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran one after the other.
``--release`` applies the release bars, which allow nothing open, and judges
the ``record`` check against that ``runs/signoff.csv``. Both passed, in
44 minutes together on 15 cores.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0
   make handoff exit 0

Every own check passed: the four-state reset check on the RTL and on the
routed netlist, the scan shift through all 8 chains, the clock report at SS,
TT and FF in both modes with every clock pin within the 75 ps limit (worst
67.4 ps) and every SRAM lead within 15 ps of its target at SS, the drop at
1.25 times peak (1.85% VDD, 1.65% VSS), the SLVT share (1.1%), the spare
check (720 spares, 1.32%, worst distance 28.8 um) and the hand-off view
check (98 items, within 0.61 ps). Each of the ten bad inputs failed as it
must, the three of the spare check and the moved cell of the rebuild
comparison included. Every sign-off figure equals the record run's but the
simulation time.

Rebuild
-------

Three clean builds of the 1.2 flow gave the same routed layout: the record
run (0a48487), the release run on 2c9193d and this release run. ``make
compare-layouts`` compared each pair of routed DEFs statement by statement.

.. code-block:: text

   compare_layouts: compared 16 vias, 1 non-default rule, 133195 components and 580 pins
   compare_layouts: compared 2 special nets with 73722 wire segments
   compare_layouts: compared 56149 nets with 1158104 wire segments (71262 patches, 0 virtual points)
   compare_layouts: PASS: the layouts are the same, 6 s

The routed databases (``build/route/captiva_bq.odb``) are equal byte for
byte. The GDS files differ only in the date that the merge writes into
their header. The builds ran at the thread counts that the flow pins:
synthesis 4, placement 8, global and detailed routing 8, the other layout
steps 4. A metal-only change must start from such a rebuild
(``doc/integration.rst``, Metal-only changes).

Hand-off files
--------------

``build/handoff/``, 280 MB in all:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - bytes
     - contents
   * - ``captiva_bq.gds``
     - 78,175,336
     - routed block merged with the kit's cell layouts, decaps included; SRAM instances empty
   * - ``captiva_bq.lef``
     - 92,751
     - abstract with the pins on their edges and the M9 supply pins
   * - ``captiva_bq_SS.lib``
     - 1,444,659
     - timing model, SS, written in a session of its own
   * - ``captiva_bq_TT.lib``
     - 1,539,771
     - timing model, TT, written in a session of its own
   * - ``captiva_bq_FF.lib``
     - 1,528,920
     - timing model, FF, written in a session of its own
   * - ``captiva_bq.v``
     - 7,153,373
     - routed netlist with the spare cells, without taps, decaps and fillers
   * - ``captiva_bq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 67,426,079 / 67,426,078 / 67,426,123
     - parasitics, from the kit's one set of extraction rules
   * - ``captiva_bq_func.sdc``
     - 234,140
     - functional constraints, standalone, with the 75 ps clock path slew limit
   * - ``captiva_bq_shift.sdc``
     - 229,165
     - scan shift constraints, standalone
   * - ``captiva_bq_bumps.csv``
     - 490
     - 12 bumps: rail, centre and 20 x 20 um footprint
   * - ``grid.rst``
     - 5,031
     - the grid note, with the 1.2 drop

What stays open or unchecked
----------------------------

- Clock network power at peak reads 4.09 mW and total power at peak
  44.36 mW, against targets of below 4.02 mW and at most 44.1 mW (1.0's
  figures). They were missed in 1.1 after three attempts, and 1.2 made none.
  The spare cells and ties leak 8.8 uW of it at SS.
- The SRAM macros are the kit's abstracts with typical-only timing views and
  no layout. Timing, power and drop that involve them are estimates, the GDS
  holds no layout inside them, and LVS cannot see into them.
- The SRAM leads are judged at SS only.
- Hold at FF keeps 15.4 ps after the 8 ps uncertainty. At the NPU's top, flat
  hold may come out a few ps worse.
- The peak run keeps the lanes 75.9% busy, not every cycle, so the drop at
  1.25 times peak rests on scaling the idle lane and bank cycles.
- Dynamic drop is not analysed, so the decaps' effect on it is not measured.
- No capture mode is constrained, so capture at speed is not signed off.
- Not judged by sign-off: antenna rules, which the kit does not have. The view
  check compares only the functional mode's port arcs, not the clock ports'
  latency and pulse-width arcs.
- Sign-off's ``frozen`` check has nothing to compare in this release. The
  next release's metal-only change is the first that it judges.
