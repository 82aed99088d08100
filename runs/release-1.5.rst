Release 1.5
===========

Release 1.5 is commit f68ccc0. Its layout is that of commit 3488465, whose
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout wrote the
``captiva_bq`` and ``captiva_bq_1200`` rows of ``runs/signoff.csv`` (SIGNOFF
PASS for each, 28 passed, 99 minutes). In that run one own check failed:
``compare-gds-bad-input`` refused its bad input on a GDS layer that the kit
does not have (31/0), which was the output head's placement region drawn into
the merged GDS. Commit 6bc57e8 leaves regions out of the merge; it changes
the GDS and neither the routed DEF nor the database. Commit f68ccc0 adds
``runs/signoff.csv`` and ``runs/base-1.5.sha256`` and changes nothing else
that builds the layout. On a fresh clone of f68ccc0, with an empty build folder
and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` ran one after the other. ``make signoff`` built the block from the
RTL to GDS and the views of both grades, ran the sign-off command with
``signoff/captiva_bq.toml`` (0.937 ns) and ``signoff/captiva_bq_1200.toml``
(0.833 ns), then the project's own checks with their bad inputs and the drop
at 1.25 times peak at the 1.2 GHz grade's power. ``--release`` applies the
release bars, which allow nothing open, and judges ``record`` against
``runs/signoff.csv``. Both commands passed, in 104 minutes (6,237 s)
together on 15 cores.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS captiva_bq_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   record: make signoff exit 0 after 6235 s
   record: make handoff exit 0 after 6237 s

The last two lines are the run script's. ``make handoff`` found every view and
its check up to date from ``make signoff``, which builds and checks them, and
exited 0. Every sign-off figure of both configurations equals the record
run's.

Every own check passed: the four-state reset check on the RTL and on the
routed netlist, the scan shift through all 8 chains of the final chain list
(1,271 to 1,272 flops each), the clock report at SS, TT and FF in both modes
(worst clock pin 59.9 ps at SS, every SRAM lead within -2.8 to +7.9 ps of its
target at SS, ``clk`` mean insertion 253.8 ps with a 19.9 ps spread), the
drop at 1.25 times peak at each grade (1.067 GHz: 2.08% VDD, 1.95% VSS;
1.2 GHz: 2.33% VDD, 2.19% VSS), the SLVT share (5.9%), the spare check (912
spares in 38 groups, 1.46%, LVT as placed, worst 28.0 um), the floorplan and
scan check of the final layout, the counter proof, the clock gate proof, the
gate duty and table contest probes, the grade design file, the LEF abstract
against 1.3's digest and the hand-off view check of each grade (101 items,
within 0.67 ps). Each bad input failed as it must (26 lines of "as it
must"): the reset check's, the scan shift's, the clock report's two, the
drop's, the view check's, the rebuild comparison's, the spare check's four,
the hold census's, the final chain list's, the counter proof's, the gate
proof's, the abstract's, the view comparison's, the digest check's, the
clock pin comparison's, the GDS comparison's two, the spare check's with a
patch list, the grade design file's, the grade view check's, the gate duty
probe's and the table contest probe's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 at 1.067 GHz
     - 1.5 at 1.067 GHz
     - 1.5 at 1.2 GHz
   * - setup at SS
     - +34.1 ps
     - +102.8 ps
     - +6.5 ps (target +25, missed)
   * - hold at FF and SS
     - +15.3 and +40.2 ps
     - +14.5 and +22.6 ps
     - +14.5 and +22.6 ps
   * - Fmax at SS
     - 903.4 ps
     - 826.5 ps
     - 826.5 ps
   * - power at peak draw, SS
     - 40.07 mW
     - 41.64 mW
     - 46.77 mW
   * - clock network power at peak draw, SS
     - 3.08 mW
     - 3.65 mW
     - 4.10 mW
   * - leakage at SS
     - 0.208 mW
     - 0.481 mW
     - 0.481 mW
   * - power in the sustained workload (simulated)
     - 40.52 mW
     - 42.05 mW
     - 47.24 mW
   * - ``clk`` latency at SS, TT, FF
     - 233.4, 176.2, 144.7 ps
     - 234.7, 177.8, 146.2 ps
     - the same
   * - ``apb_pclk`` latency at SS, TT, FF
     - 245.3, 171.7, 129.1 ps
     - 236.9, 165.5, 124.5 ps
     - the same
   * - worst clock pin slew at SS
     - 63.4 ps (``apb_pclk`` root)
     - 59.9 ps (a ``clk`` leaf buffer)
     - the same
   * - SLVT share, routed (largest at any stage)
     - 0.7%
     - 5.9%, 3,669 cells (7.5% at synthesis)
     - the same
   * - hold buffers, all and scan shift only
     - 817 and 361
     - 1,687 and 923
     - the same
   * - placed cells, cell area
     - 53,696, 8,037 um2
     - 62,260, 8,991 um2
     - the same
   * - static IR drop at peak, VDD and VSS
     - 1.12% and 1.18%
     - 1.43% and 1.54%
     - 1.61% and 1.73%
   * - static IR drop at 1.25 times peak, VDD and VSS
     - 1.63% and 1.48%
     - 2.08% and 1.95%
     - 2.33% and 2.19%

The SLVT share at each stage comes from ``make slvt-stages``, which was
written after the release run and ran in its checkout on its build:
synthesis 7.5%, placement 5.7%, clock tree 6.1%, global and detailed route
6.4%, ECO 5.9%, each within 25%. The worst path of each class at 0.833 ns, the SLVT count by unit and the
power census by class at both grades are in ``speed-1.5.rst``, and the worst
paths, the SRAM paths by macro and the hold buffer census in
``closure-1.5.rst``.

Rebuild
-------

The working build of the same flow, the record run and this release run gave
the same layout: the routed DEF and database under ``build/route/`` have the
same digests (DEF ``7592760c...``, database ``f0d2bab9...``), which
``runs/base-1.5.sha256`` holds and ``make base-digests`` checked in this
run's checkout.

Hand-off files
--------------

``make handoff`` writes the views of the 1.5 layout to ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - file
     - bytes
     - contents
   * - ``captiva_bq.gds``
     - 86,585,796
     - routed block merged with the kit's cell layouts, decaps included; SRAM instances empty
   * - ``captiva_bq.lef``
     - 92,751
     - abstract, the same file as 1.3's (``make lef-against-1.3``)
   * - ``captiva_bq_SS.lib, ``_TT.lib``, ``_FF.lib``
     - 1,398,580 / 1,419,517 / 1,420,918
     - timing model of the 1.067 GHz grade, each corner written in a session of its own
   * - ``captiva_bq_1200_SS.lib, ``_TT.lib``, ``_FF.lib``
     - 1,398,585 / 1,419,522 / 1,420,923
     - timing model of the 1.2 GHz grade, each corner written in a session of its own; the same arcs as the 1.067 GHz grade's
   * - ``captiva_bq.v``
     - 8,049,855
     - routed netlist, without taps, decaps and fillers
   * - ``captiva_bq_SS.spef, ``_TT.spef``, ``_FF.spef``
     - 71,880,486 / 71,880,527 / 71,880,575
     - parasitics, from the kit's one set of extraction rules
   * - ``captiva_bq_func.sdc, ``captiva_bq_1200_func.sdc``
     - 233,984 each
     - functional constraints of each grade, standalone, with the 75 ps clock path slew limit
   * - ``captiva_bq_shift.sdc, ``captiva_bq_1200_shift.sdc``
     - 234,085 each
     - scan shift constraints, standalone, the same at both grades
   * - ``captiva_bq_bumps.csv``
     - 490
     - 12 bumps: rail, centre and 20 x 20 um footprint
   * - ``captiva_bq_scan_chains.csv``
     - 670,252
     - the order of the 8 scan chains as the clock step wrote it
   * - ``grid.rst``
     - 5,031
     - the grid note

What stays open or unchecked
----------------------------

- Setup at 0.833 ns misses the +25 ps target: the ``grp_ready`` paths into
  the output head keep +6.5 ps at SS (``signoff/pending``). Three attempts
  missed it (``speed-1.5.rst``); the port delay's reference register shares
  only the first three levels of the tree with the select copies, and that
  part is derated with no reconvergence credit. Sign-off judges setup against
  zero and passes.
- Hold at FF meets +14 ps with 0.5 ps to spare, and the hold buffers doubled
  against 1.4 (1,687), most of the new ones on scan paths in the output head.
- The output head's 784 flops run on the free clock; the register clock pins
  draw 0.91 mW more than in 1.4 at 1.067 GHz.
- Sign-off's ``mutants`` check catches 18 of 20 control mutants (limit 14);
  the two survivors are answered by ``make gate-duty`` and ``make
  table-contest``, which fail on each mutant copy (``mutants.rst``).
- Sign-off's ``equiv`` check rests 173 of 32,181 compare points on 20,000
  random cycles, not a full proof (1.4: 403 points).
- The sustained workload draws 0.41 mW (1.067 GHz) and 0.47 mW (1.2 GHz) more
  than the peak run in the cells, so the peak run is not the block's highest
  draw.
- The SRAM macros are the kit's abstracts with typical-only timing views and
  no layout, so timing, power and drop that involve them are estimates, and
  LVS does not see into them. The SRAM leads are judged at SS only.
- The peak run keeps the lanes 75.9% busy, so the drop at 1.25 times peak
  rests on scaling the idle cycles. Dynamic drop is not analysed.
- No capture mode is constrained, so capture at speed is not signed off. The
  kit has no antenna rules, so antennas are not judged.
