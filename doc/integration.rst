Captiva-BQ integration notes
============================

Captiva-BQ is the ball-query grouping engine of the lidar perception NPU,
which carries four of them. It is a flat ASAP7 block of about 48,000 standard
cells at synthesis and ten SRAM macros, clocked at 1.067 GHz (0.937 ns), with its own power
grid fed from the package's core bumps above it. The die is 162.0 x 209.52 um
and the core sits inside it with a 2.16 um margin. Signals use M1 to M7, and
M8 and M9 carry only the block's power mesh.

What the block does at its ports and registers is specified in the Captiva-BQ
interface, and its internals in the Captiva-BQ specification.

Views
-----

``make handoff`` builds the views from the routed block and writes them to
``build/handoff/``, one file per view, named after the block (``captiva_bq``)
and, where it applies, the corner or mode.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - view
     - contents
     - corners or modes
   * - GDS
     - the routed block merged with the kit's standard cell layouts
     -
   * - LEF
     - abstract of the block: outline, pins and obstructions
     -
   * - Liberty
     - timing model of the block
     - SS, TT, FF
   * - netlist
     - final Verilog netlist, with the scan chains stitched
     -
   * - SPEF
     - parasitics extracted from the routed block
     - SS, TT, FF
   * - SDC
     - the block's constraints
     - ``func``, ``shift``
   * - bump map
     - rail and centre of every bump (``flow/bumps.csv``, committed)
     -

The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C). Setup is closed at SS, and hold at SS and FF, with 5% on-chip
variation.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - what you must provide
   * - ``clk``
     - 1.067 GHz (0.937 ns) in functional operation, 100 MHz in scan shift
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``clk`` in functional operation. In scan
       shift it must be the same 100 MHz clock as ``clk``, in phase.
   * - ``rst_n``
     - active low, held for at least 8 ``clk`` cycles with ``clk`` running
   * - ``apb_presetn``
     - active low, held for at least 4 ``apb_pclk`` cycles with ``apb_pclk``
       running

Both resets pass two-flop synchronisers inside the block, so they can come
from any source and need not be released together. The SDC still times
``rst_n`` with half a ``clk`` period outside and ``apb_presetn`` with the APB
budget, so that the first synchroniser stage has a bound. Every path between
``clk`` and ``apb_pclk`` ends in a synchroniser or in a word that a handshake
holds still, and the SDC bounds each of them to one core period. Do not time
the two clocks as related in functional operation.

Port budgets
------------

Each budget is the delay outside the block, in functional mode, counted from
the mean arrival of the port's clock at the block's registers. The registers
at the ports are held within 5% of the period of that mean arrival (47 ps for
``clk``), so the budget holds at each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - ports
     - outside, in and out (ns)
     - left inside
     - clock
   * - ``pt_*``, ``qry_*``
     - 0.420
     - 0.517 ns
     - ``clk``
   * - ``grp_*``
     - 0.610
     - 0.327 ns
     - ``clk``
   * - ``apb_*``
     - 5.0
     - 5.0 ns
     - ``apb_pclk``
   * - ``rst_n``, ``scan_*``
     - half the period
     - half the period
     - ``clk`` (``scan_in[0]`` on ``apb_pclk``)

In scan shift every port has 5.0 ns outside, half the 10 ns period. The
budgets assume:

* a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output,
* 28 ps setup and 8 ps hold uncertainty, 5% derate on cells and nets, and 10%
  on the SRAMs, whose views are typical only,
* no minimum delay outside (hold is checked with 0 ns at every port).

Every stream input goes straight into a flop and every stream output comes
straight from one, except ``grp_ready``. It drives the load enable of the
output skid buffer's 367 head flops through a buffer tree, and the 0.327 ns
left inside are spent on that tree and the enable muxes.

Pins
----

Pins are on M4 on the west and east edges and on M5 on the north edge. The
south edge has none. Positions are in um from the die's lower left corner,
and the LEF gives each pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - ports
     - edge
     - span
   * - ``pt_*``
     - west
     - y = 26.8 to 100.7
   * - ``qry_*``
     - west
     - y = 100.7 to 174.5
   * - ``grp_*``
     - east
     - y = 53.1 to 155.7, between the result buffers, ``grp_ready`` at the
       centre (y = 104.4)
   * - ``clk``, ``rst_n``
     - north
     - x = 73.9 and 74.8, between the north cell tables
   * - ``apb_*``
     - north
     - x = 4.2 to 24.8
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - x = 49.8 to 58.8
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - north
     - x = 90.5 to 97.5

Supply and bumps
----------------

The block has one supply, VDD and VSS, with no ring and no power switch. Its
supply pins are the M9 straps of its mesh, and it takes its current from 12
core bumps of the package, six a rail, alternating on a 50 um lattice over the
die. The Captiva-BQ grid note gives the bump map, the 48 source points under
the bumps, the straps and the drop budget. Do not route top-level signals
across the block on M8 and M9.

The block is held to 3% static drop per rail at 1.25 times its peak draw,
from its bumps to its cells. The drop in the package and bumps is not part of
that figure and adds to it, so budget it at the top.

Power
-----

All power figures are estimates, because the SRAM power is the requirements'
figure at one access per cycle (4.0 mW for each coordinate bank, 1.5 mW for
each cell table, 3.0 mW for each result buffer, 28.0 mW for the ten) and the
SRAM views are typical only. A first estimate with every net toggling at an
activity of 0.2, made on the placed block with 8 lanes, gave 49.4 mW at SS,
28.0 mW of it in the SRAMs. The sustained workload draws 44.5 mW at SS
(28.2 mW in the SRAMs, 4.0 mW in the clock tree), and full lane and bank duty
about 1% more, in the whole sign-off run on commit afb14b5.

Scan
----

The block has full scan in 8 chains, from ``scan_in[n]`` to ``scan_out[n]``,
balanced to within one flop and stitched in placement order. Hold ``scan_en``
high to shift and low in functional operation. ``scan_out`` is not specified
while ``scan_en`` is low. Only shift is timed, in the ``shift`` mode with
both clocks at 10 ns in one phase, and no capture mode is constrained.

Chain 0 begins with every ``apb_pclk`` flop, followed by a lockup latch
(``DLLx1_ASAP7_75t_R``) that holds the last APB bit for half a period before
the ``clk`` flops, so ``scan_in[0]`` is timed on ``apb_pclk``. No chain ends on
a synchroniser's first stage. The clock gates take ``scan_en`` as their test
enable, so every gated clock runs while the chains shift. Each scan flop has
only an inverted output, through which the chain runs, so a chain with an odd
number of flops returns its pattern inverted. Placement writes the order of
every chain (``scan_chains.csv``, with chain, position, instance, cell and
clock), and ``make scan-shift`` shifts patterns through every chain of the
final netlist.

SRAM models
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 40

   * - macro
     - instances
     - size (um)
     - use
   * - ``fakeram_256x128``
     - ``u_bank0`` to ``u_bank3``
     - 16.72 x 84.0
     - coordinate banks
   * - ``fakeram7_256x32``
     - ``u_table0`` to ``u_table3``
     - 8.36 x 42.0
     - cell tables
   * - ``fakeram7_64x256``
     - ``u_result0``, ``u_result1``
     - 33.25 x 46.8
     - result buffers

The ten macros are the kit's abstracts. They have a LEF and a Liberty view
only, and the Liberty is typical only (0.7 V, 25 C, 218 ps clock to output),
so the same view serves every corner with a 10% derate. The kit has no layout
for them, so the GDS holds no layout inside the ten macro instances, and LVS
cannot see into them. The flow reads copies of their Liberty without internal
power and leakage, and the simulations use the project's own behavioural
models with the macros' names and pins. Every timing, power and drop figure
that rests on these views is an estimate. The memories that replace them must
keep their names, pins, outlines and pin positions.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - state
   * - synthesis
     - done, 48,287 standard cells at ``LANES`` = 4
   * - placement
     - done, +25.8 ps worst slack at SS and no negative slack before the
       clock tree
   * - testbench on RTL (sign-off bench)
     - passes, workload 5,396 cycles
   * - throughput goal
     - 9,216 cycles at 4 lanes, while the locked limit still reads 5,120
   * - clock tree, routing, GDS, hand-off views
     - done; setup +16.9 ps at SS and hold +8.4 ps at FF at sign-off, no
       router violation, DRC and LVS pass
   * - static drop
     - 1.45% (VDD) and 1.14% (VSS) at the workload, 1.82% and 1.43% at
       1.25 times full duty (Captiva-BQ grid note)
   * - full sign-off run
     - SIGNOFF OPEN on a clean checkout of commit afb14b5: 27 checks pass,
       the throughput goal is open against the locked 5,120 cycles; not
       signed off
