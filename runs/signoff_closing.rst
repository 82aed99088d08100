Closing sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
91b962f with an empty build folder and an empty HOME, under the relocked
limits: the throughput goal at 9,216 cycles for four lanes, the die area goal
at 33,943 um2, and the power and drop checks on the peak run. It rebuilt
synthesis through GDS and the hand-off views, checked the views, ran the
sign-off command in both modes at SS, TT and FF, then the project's own checks
and their bad inputs. It took 63 minutes on 15 cores and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS captiva_bq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is the one that the previous clean run built (commit afb14b5), with
the same timing to the picosecond, because the flow is unchanged and runs
repeat exactly at a fixed thread count. The changes since then are the
limits, the peak run, the tests and the hand-off views.

.. list-table::
   :header-rows: 1

   * - figure
     - clean checkout (afb14b5)
     - closing run (91b962f)
   * - verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF PASS
   * - setup slack at SS / TT / FF
     - +16.9 / +103.5 / +146.4 ps
     - +16.9 / +103.5 / +146.4 ps
   * - hold slack at FF / SS
     - +8.4 / +29.3 ps
     - +8.4 / +29.3 ps
   * - workload cycles, goal
     - 5,396, against 5,120
     - 5,396, against 9,216
   * - power window
     - workload, 44.5 mW
     - peak run, 44.1 mW
   * - static drop, VDD / VSS
     - 1.45% / 1.14% (workload)
     - 1.43% / 1.14% (peak run)
   * - own drop at 1.25 times, VDD / VSS
     - 1.82% / 1.43% (full duty from the workload)
     - 1.79% / 1.42% (peak run, idle lane and bank cycles filled)
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
   * - hand-off view check
     - not run
     - PASS, 98 items, within 0.9 ps

Every own check passed: the four-state reset check on the RTL and on the
routed netlist, the scan shift through all 8 chains, the clock report at SS,
TT and FF in both modes, the drop at 1.25 times peak, the SLVT share (0.8%)
and the hand-off view check. Each bad input failed as it must (reset check,
scan shift, clock report, drop and views).

The peak run draws slightly less than the workload did, because it sends a
group every 17.8 cycles against every 10.5, so the output side toggles less
while the lanes work 75.9% against 72.3% of cycles. The SRAMs draw 28.2 mW of
it at any duty.

Not checked by this run: ``record`` (the run wrote the figures), and antenna
rules, which the kit does not have. The power and drop figures are estimates,
because the SRAM power is the requirements' figure and the SRAM views are
typical only.
