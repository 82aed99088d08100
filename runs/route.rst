Clock tree, hold and routing
============================

The first trials ran on the ``LANES`` = 8 placement while the flow was
written; the last two ran on the committed flow at ``LANES`` = 4
(commit c634426). Each row is a run that changed the flow.

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
     - change that followed
   * - tree and repair, scan_en free in func
     - WNS -1,078 ps at the clock gates' SE pins; repair ran 413 s and ended
       at -11 ps
     - the flow's func timing holds scan_en at its functional value, as
       sign-off does; setup then met, repair took 125 s
   * - hold, shift mode
     - apb_pclk to clk crossings missed hold by up to 106 ps, because the
       APB tree arrived about 130 ps early; 1,266 hold buffers
     - apb_pclk is delayed to the core clock's mean arrival by five or six
       BUFx2 at its port; 784 hold buffers, all on shift paths
   * - tree, SRAM clock gates
     - the wrappers' ICGx1 drove the 25 fF SRAM clock pin with a 400 ps slew
       and 184 ps delay
     - the ten SRAM clock gates become ICGx4 (LVT)
   * - routing
     - no overflow and no router violation after 5 iterations, but fill
       stopped: no filler for the LVT rows
     - fillers of every threshold flavour, no decap cells
   * - sign-off slack, electrical and clocks
     - slack and clocks passed (setup +21.6 ps, hold +7.2 ps); electrical
       failed: 63 ports met logic directly
     - buffer_ports in placement

Full flow at LANES = 4
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - placement
     - +27.9 ps
     - \-
     - TNS 0
   * - after the tree
     - +7.0 ps
     - +12.0 ps
     - 403 hold buffers
   * - global route
     - +10.1 ps, +16.2 ps after repair
     - -4.9 ps, +12.1 ps after repair
     - overflow 0, 293 hold buffers, busiest at the pins of u_result0 (118%)
   * - detailed route
     - \-
     - \-
     - 5,556 violations at iteration 0, none after iteration 5
   * - extracted
     - +14.8 ps
     - +6.9 ps
     - no ECO needed

The final layout has 52,239 standard cells without taps and fill, 9,301
flops, SLVT 1.0%, 7,884 um2 of cells and 413,863 um of signal wire.
Rebuilding from synthesis gave a byte-identical DEF and GDS (7 minutes).

``signoff run --only slack,electrical,clocks`` on it passed 65 of 65 items:
worst setup +23.7 ps (func, SS), worst hold +6.6 ps (FF), clock latency
249.5 ps at SS, clock skew 14.7 ps, port skew 6.8 ps, clock-pin slew 28 ps
at TT.

Open
----

- The SRAM clock pins lead the register leaves by 5 to 18 ps at SS for
  bank0, bank1, bank2, result0, table0 and table1, against the plan's
  40 ps; bank3, result1, table2 and table3 lead by 34 to 47 ps. Hold passes
  at sign-off regardless. A dedicated SRAM trunk is the next thing to try.
  These leads are the clock step's own estimate from placement. Measured on
  the routed layout with extracted parasitics, the SRAMs lead by 52 to 112 ps
  on this layout and by 73 to 136 ps on the later one (`closure.rst`).
- Hold at FF keeps 6.6 ps. Extraction took about 6 ps of the 12 ps margin
  kept in repair.
- The timing models leave out the func-mode hold false paths between the
  clocks (the writer drops exceptions with -to), so cross-clock hold in the
  models may be too tight.
