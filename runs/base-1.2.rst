Spare cells and decaps, release 1.2
===================================

Release 1.2 puts spare cells and decaps into the base layers of the 1.1
layout, with the RTL, outline and grid unchanged. The specification derives
the spare mix, the spread and the kept sites (Spare cells, Decaps). This
record gives the runs that settled them and the 1.2 layout against 1.1's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - run
     - commit
     - outcome
   * - first placement with spares, on the 1.1 floorplan
     - working tree on 85c5a85
     - 28 groups placed, but 28 cells lay 46 to 48 um from any whole group.
       They sat in a 1.3 um sliver of rows between the facing pin edges of
       ``u_table3`` and ``u_bank3``, where no spare flop fits and the nearest
       wide row is 43 um away. The flow stopped at its own distance limit.
   * - slivers dropped, ``row_min_width`` 3.24 um
     - 3ecb356
     - 30 groups, 720 spares, worst distance 28.5 um at placement. Clock tree,
       route and ECO in 5.5 minutes on 8 threads, global route 0 overflow,
       0 route violations. Whole ``make signoff``: SIGNOFF PASS, setup
       +41.1 ps, hold +15.6 ps at FF.
   * - the same layout, spare check
     - 3ecb356
     - ``check-spares`` failed ``group regions``: ``spare_admission_0`` stood
       56.1 um and ``spare_binning_0`` 31.2 um from any cell of its unit.
       The step that evens the groups out by unit had moved them to units
       without cells nearby.
   * - groups only to units within 30 um
     - d3ee7ef
     - every group within 30 um of its unit, each unit within one group of
       its share, the same 30 group places
   * - record run, clean checkout
     - 0a48487
     - SIGNOFF PASS, 28 checks, every own check passed. Its routed DEF equals
       that of the d3ee7ef build, made in the working tree while other runs
       shared the machine.
   * - release run, ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``, clean checkout
     - 2c9193d
     - SIGNOFF PASS, 29 checks, ``record`` 25 of 25, every own check and bad
       input as it must be, views within 0.61 ps (98 items), 53 minutes. Its
       routed DEF and database equal the record run's (``make
       compare-layouts``: 133,195 components, 56,149 nets, 1,158,104 wire
       segments). Its hand-off carried the 1.1 grid note, which that commit
       still held.
   * - release run of 1.2, the same commands, clean checkout
     - 6e50979
     - SIGNOFF PASS, 29 checks, ``record`` 25 of 25, every own check and bad
       input as it must be, hand-off with the 1.2 grid note, 44 minutes.
       Routed DEF and database equal to the record run's
       (``runs/release-1.2.rst``).

Global route
------------

The routing step judges the layout at global route before the detailed
route, and stops there unless no gcell overflows and timing is nearly met.
Decaps go in after that judgment and the repair that follows it, so the
global routes are those of a layout without decaps. The router's
congestion map lists each overflowing gcell and was empty, in the first
global route and after the repair.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              836799         68380            8.17%             0 /  0 /  0
   M3             1115547        177015           15.87%             0 /  0 /  0
   M4              832661        141882           17.04%             0 /  0 /  0
   M5             1074909        128116           11.92%             0 /  0 /  0
   M6              787863         94095           11.94%             0 /  0 /  0
   M7              808701        106076           13.12%             0 /  0 /  0
   Total          5456480        715564           13.11%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (126.5, 8.0) (128.8, 10.3) um: 118% of what detailed routing can fill; 0.1% of the die is above 100%.
   route: global route overflow on 0 gcells

Release 1.1 read 13.36% in total, with its tightest area at the same pin
edge of ``u_result0`` (116%, 0.3% of the die above 100%). The detailed
route then ended with no violation, with the decaps' M1 in place.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, sign-off unless named
     - release 1.1 (d743c55)
     - release 1.2 (record, 0a48487)
   * - setup at SS, func
     - +42.8 ps
     - +41.0 ps
   * - hold at FF, both modes
     - +17.9 ps
     - +15.4 ps
   * - hold buffers placed by the clock step, route step, ECO
     - 779, 262, 1,036
     - 848, 213, 712
   * - hold buffers in the final layout
     - 2,077
     - 1,771
   * - ``clk`` mean arrival at SS (sign-off)
     - 233.1 ps
     - 221.3 ps
   * - worst clock pin slew at SS (clock report)
     - 72.7 ps at ``u_result1``'s clock pin
     - 67.4 ps at ``clkbuf_0_apb_pclk/A``
   * - placed standard cells
     - 54,175
     - 54,422
   * - cell area
     - 8,031 um2
     - 8,093 um2
   * - power at peak, of it the clock network
     - 44.25 mW, 4.05 mW
     - 44.36 mW, 4.09 mW
   * - static drop at peak, VDD and VSS
     - 1.35%, 1.55%
     - 1.46%, 1.23%

The hold buffers of the final layout, by the unit of the nearest named cell:
``admission`` 287, ``apb`` 44, ``binning`` 190, ``collector`` 234, ``config``
234, ``lane0`` to ``lane3`` 26, 16, 55 and 38, ``output`` 396, ``result``
113 and ``sequencer`` 138. The ECO's 712 went into the sites that the decaps
left free, and no ECO round had a routing violation.

The worst hold paths at FF are still scan shift paths, from one flop's
``QN`` to the next flop's ``SI``, now spread over units: ``u_config`` (+15.7 ps
in ``make closure-report`` on the record build, +15.4 ps at sign-off), lane 1
into ``u_collector``, ``u_collector``, ``u_sequencer`` and ``u_result``
(+16.4 to +16.5 ps). No endpoint lies under +14 ps of hold or +25 ps of setup
in either mode at any corner.

SRAM clock gates
----------------

Dropping the slivers moved three SRAM clock gates. The clock report of
commit 7812209, run on the record build, gives each macro pin's slew at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - macro
     - gate to pin, 1.1
     - gate to pin, 1.2
     - pin slew at SS, 1.2
   * - ``u_result1``
     - 36.1 um (in the sliver)
     - 7.6 um (new channel rows)
     - 35.0 ps (72.7 ps in 1.1)
   * - ``u_bank3``
     - 7.6 um (in the sliver)
     - 20.3 um
     - 40.6 ps
   * - ``u_table3``
     - 6.3 um (in the sliver)
     - 28.5 um
     - 45.5 ps
   * - the other seven
     - 2.5 to 7.6 um
     - the same
     - 34.2 to 37.9 ps

Every SRAM lead stays within -4.6 to +5.3 ps of its target at SS.

Sign-off's ``structure``, ``equiv``, ``rtl`` and ``gatesim`` checks passed
with the spare cells in the netlist and no entry for them in the
configuration, so ``signoff/captiva_bq.toml`` gained no ``[[allow]]`` or
``[[inserted]]`` for spares. The early sign-off of the placed layout and the
placed netlist's equivalence proof passed with them too.

What failed or went unchecked
-----------------------------

- The first placement broke the 30 um distance in the slivers, and the first
  evening of groups by unit named two groups after units with no cell near
  them. Both are fixed above, and the spare check fails on the second.
- The spare placement snaps a cell to the site grid counted from the start
  of its free interval. An interval that starts at the edge of a clock gate
  keep-out is not on the grid, so a spare placed there would stand off the
  grid. None did in this layout (the placement check after the spares and
  sign-off's ``placement`` found every cell legal), but the flow would not
  have stopped it. Commit 01b11a8 snaps to the grid that all rows share. A
  flow from placement to the ECO with it gave a routed DEF equal to the
  release's, so the 1.2 layout rebuilds unchanged with the fix.
- Decaps are never taken out: an ECO round removes the fillers alone and
  refills with fillers. No round of this release had to move a decap.
- The decaps' capacitance and the dynamic drop are not analysed, by
  sign-off or by the project.
- The power targets of 1.1 stay missed, and no attempt was made on them.
