Captiva-BQ integration guide
============================

Captiva-BQ is the ball-query grouping engine of the lidar perception NPU,
which carries four of them. Each copy is one flat ASAP7 block, 162.0 x 209.52
um, with about 55,800 standard cells at synthesis and ten SRAM macros, clocked
at 1.067 GHz (0.937 ns) or 1.2 GHz (0.833 ns). It has its own power grid, fed
from the package's core bumps straight above it. Signals use M1 to M7, and M8
and M9 carry only the block's power mesh, so you must not route top-level
signals across the block on M8 or M9.

What the block does at its ports and registers is specified in the Captiva-BQ
interface, and its internals in the Captiva-BQ specification. This guide
covers what you need to place four copies in the NPU and close them there.

Views
-----

``make handoff`` builds every view from the routed, signed-off database and
writes it to ``build/handoff/``, named after the block (``captiva_bq``) and,
where it applies, the corner or mode. The timing models and constraints are
written once for each speed grade. Those of the 1.067 GHz grade keep the names
of earlier releases, and those of the 1.2 GHz grade carry the grade
(``captiva_bq_1200_SS.lib``). Every other view serves both grades. The hand-off
ends with a check of each grade's views against the routed block (see Timing
at the top), whose report goes to ``build/checks/views/1067/`` and
``build/checks/views/1200/``.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - file
     - contents
     - corners or modes
   * - ``captiva_bq.gds``
     - the routed block merged with the kit's standard cell layouts. The kit
       has no layout for the SRAM macros, so their instances are empty cells.
     -
   * - ``captiva_bq.lef``
     - abstract: outline, signal pins on their edges, the M9 supply straps as
       pins, and every routing layer blocked where the block uses it
     -
   * - ``captiva_bq_CORNER.lib``
     - timing model of the ports at 1.067 GHz, each corner written in a
       session of its own (library ``captiva_bq_CORNER``)
     - SS, TT, FF
   * - ``captiva_bq_1200_CORNER.lib``
     - the same at 1.2 GHz (library ``captiva_bq_1200_CORNER``). The cell is
       ``captiva_bq`` in both grades' models.
     - SS, TT, FF
   * - ``captiva_bq.v``
     - routed netlist with the scan chains stitched
     -
   * - ``captiva_bq_CORNER.spef``
     - parasitics of the routed block
     - SS, TT, FF
   * - ``captiva_bq_MODE.sdc``
     - the block's constraints at 1.067 GHz, standalone, with the port delays
       as this layout resolves them
     - ``func``, ``shift``
   * - ``captiva_bq_1200_MODE.sdc``
     - the same at 1.2 GHz. Scan shift runs at 100 MHz in both grades, so the
       two ``shift`` files are equal.
     - ``func``, ``shift``
   * - ``captiva_bq_bumps.csv``
     - rail, centre and footprint (20 x 20 um) of every bump, in um from the
       die's lower left corner
     -
   * - ``grid.rst``
     - the grid note
     -
   * - ``captiva_bq_scan_chains.csv``
     - the order of every scan chain (chain, position, instance, cell,
       clock), as the clock step wrote it, from ``scan_in`` to ``scan_out``
     -

The routed netlist holds every cell with a logic function, the tie cells and
spare cells included, and no supply pins. It leaves out the physical-only
cells, which are the tap cells (``TAPCELL_ASAP7_75t_R``), the decaps
(``DECAP*``) and the fillers (``FILLER*``). Sign-off's LVS compares the
GDS with the routed database itself, net by net, not with this netlist. An
LVS at the top that compares against a netlist must take one with the supply
connections and the physical-only cells, written from the routed database.

The SPEF files are equal, because the kit has one set of extraction rules for
every corner. They are OpenROAD's extraction with the kit's rules and via
resistances, the parasitics that sign-off extracts; an input port that drives
nothing (``apb_pwdata[16]`` to ``[31]``) has no net in them. The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C)
and FF (0.77 V, 0 C).

Clocks
------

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

Both clocks enter at the north edge. Inside the block, the clock tree reaches
the ``clk`` registers 231.6 ps after the pin at SS (176.7 ps at TT,
146.1 ps at FF) and the ``apb_pclk`` registers 232.8 ps after theirs at SS
(162.7 ps at TT, 122.5 ps at FF). The tree is the same at both grades. In the
derivative the figures are ``clk`` 232.1, 175.3 and 144.1 ps and
``apb_pclk`` 230.9, 161.5 and 121.7 ps. These are sign-off's mean clock
arrivals at the registers (``clock_latency_ns``, the later of the two, and
its figures by corner) in the record run of commit 7b0f37e, which the Liberty
views carry in their arcs. The same run gives the skew of each layout in two
measures: sign-off's ``clock_skew_ns``, 24.8 ps on the block and 22.4 ps on
the derivative, and the project's clock report (``make clock-report``), whose
``clk`` register spread at SS, the latest late arrival of the rising edge
less the earliest, is 19.7 ps on the block and 19.8 ps on the derivative,
around a mean of 250.9 ps and 251.5 ps. Balance the tree of each copy to the
figures of its layout.

Both modes' SDC limit the slew on every clock path pin to 75 ps
(``set_max_transition -clock_path``). Inside the block the worst clock pin
reaches 62.4 ps at SS, and 60.1 ps in the derivative (clock report, record
run of commit 7b0f37e). Keep the edge that your
tree delivers to the ``clk`` and ``apb_pclk`` pins well under that limit,
because the block's root and the APB delay chain add their own slew to it.

Every path between ``clk`` and ``apb_pclk`` ends in a two-flop synchroniser,
or carries a word that a request and acknowledge handshake holds still until
it is taken. The block's SDC bounds each such path to one core period and
takes it out of hold. Do not time the two clocks as related in functional
operation.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - what you must provide
   * - ``rst_n``
     - active low, at least 8 ``clk`` cycles (7.5 ns at 1.067 GHz, 6.7 ns at
       1.2 GHz) with ``clk`` running
   * - ``apb_presetn``
     - active low, at least 4 ``apb_pclk`` cycles (40 ns) with ``apb_pclk``
       running

Each reset passes a two-flop synchroniser in its own domain, so it can come
from any source and the two need not be released together. At power-up,
assert both and hold ``rst_n`` low until at least 5 ``apb_pclk`` cycles
(50 ns) after ``apb_presetn`` fell, because until the APB reset has taken
effect the APB side's request flop and configuration shadow are unknown. After
a core reset the block accepts its first point no sooner than 256 ``clk``
cycles later. The interface (Clocks and resets) gives what each reset clears.

The SDC times ``rst_n`` with half a ``clk`` period outside and
``apb_presetn`` with the APB budget, so that the first synchroniser stage has
a bound.

Port budgets
------------

Each budget is the delay that the block leaves outside it, counted from the
mean arrival of the port's clock at the block's registers. The registers at
the ports lie within 5% of the period of that mean arrival (11.2 ps at most
in the block and 11.7 ps in the derivative, sign-off's ``clocks`` check in the
record run of commit 7b0f37e, against 41.65 ps allowed for ``clk`` at 1.2 GHz
and 46.85 ps at 1.067 GHz), so the budget holds at each of them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ports
     - outside, in and out (ns)
     - left inside (ns)
     - clock
   * - ``pt_*``, ``qry_*`` (west)
     - 0.420
     - 0.517
     - ``clk``
   * - ``grp_*`` (east)
     - 0.610
     - 0.327
     - ``clk``
   * - ``apb_*`` (north)
     - 5.0
     - 5.0
     - ``apb_pclk``
   * - ``rst_n``, ``scan_in``, ``scan_out`` (north)
     - half the period
     - half the period
     - ``clk`` (``scan_in[0]`` on ``apb_pclk``)
   * - ``scan_en`` (north)
     - not timed
     - not timed
     - held static in each mode

The constraints hold ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so
no mode times it. Switch it only while the clocks are stopped. In scan shift
every other port has 5.0 ns outside, half the 10 ns period. The
budgets assume:

* a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output,
* 28 ps setup and 8 ps hold uncertainty, 5% derate on cells and nets, and 10%
  on the SRAMs, whose views are typical only,
* no minimum delay outside, so hold is checked with 0 ns at every port.

Every stream input goes straight into a flop. ``pt_ready`` and ``qry_ready``
leave through a flop and one gate, which masks the flop with the synchronised
core reset, and ``apb_pready`` does the same with the synchronised APB reset.
``grp_valid`` comes straight from a flop, and each ``grp_data`` bit leaves
through a two-input mux whose two data flops and select flop sit beside its
pin. ``grp_ready`` reaches the 46 select flops of the output head and its five
handshake flops through a buffer tree and one gate, which spend the time left
inside. No combinational path leads from ``grp_ready`` to an output. The
stream budgets leave the NPU the wire and one register stage on each side at
most, and the ``grp_*`` bus is the tight one.

Timing at the top
-----------------

After the uncertainty above, the block closes setup at SS (record run of
commit 7b0f37e) with +11.6 ps at 1.2 GHz (on ``grp_ready`` into the output
head) and +114.4 ps at 1.067 GHz, and hold with +15.5 ps at FF and +30.6 ps at
SS at both grades. The derivative closes setup with +26.5 ps and hold with
+16.6 ps at FF and +40.5 ps at SS.
Flat timing at a top comes out a few picoseconds worse for hold than the
block alone (4 to 6 ps has been seen in this kit), so the hold at FF is what
each layout leaves you for flat hold. Do not spend it on a tree
that arrives later at the block than the latencies above.

The Liberty views are written from the functional SDC without the ports'
driving cells, so no arc counts the clock port's driver, and each in a session
with only its own corner loaded, so the fast view holds fast delays. Their
clock-to-output arcs carry no derate, so derate them at the top as you derate
the block's cells (5%).

The timing model writer leaves out path exceptions that name ``-to``, which
drops the cross-clock bounds and hold false paths. The views lose nothing by
it, because those exceptions cover register-to-register paths only and no
port path of the block crosses between ``clk`` and ``apb_pclk``. Each input
relates only to the clock of its own input delay and each output only to the
clock of its own output delay.

``make handoff`` checks each grade's views before you get them. Every port
group's setup and hold arcs and clock-to-output arcs must lie within 2 ps of
the routed block's own timing in OpenSTA at the same corner and grade (plus,
for clock-to-output, the error of reading the load table between its points).
The 2 ps is a quarter of the hold uncertainty, and the views came within
0.65 ps on both layouts at both grades. The check also finds
no port path between the clocks at any corner, and checks the pins on the
edges that the plan gives, the M9 supply pins under the bumps of their rail,
and each SDC readable alone, with the grade's clock periods and every port
delay at its budget, counted from a register at the mean clock arrival. Only
the functional mode is compared, at port slews of 0 and 40 ps and a 5 fF load,
and the clock's own latency and pulse-width arcs are not compared.

Metal-only changes
------------------

The base layers of release 1.2 carry spare cells for a late functional fix in
metal alone. Spare groups of 24 cells (four ``NAND2x1`` and four ``NOR2x1``,
two each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, ``INVx1`` and
``INVx3``, one ``BUFx2``, one ``BUFx4`` and two ``SDFHx1``, all LVT) are
spread so that every standard cell lies within 30 um of a whole group. Each
group has its own ``TIELOx1`` and ``TIEHIx1``, and its cells are named
``spare_<unit>_<group>_<cell>`` (``spare_sequencer_3_aoi22_1``), with the
ties ``..._tielo`` and ``..._tiehi`` on the nets ``..._lo`` and ``..._hi``.
Every spare input is on a tie net of its group and every output is open. A
spare flop's data, scan enable and scan input are tied low, it is in no scan
chain, and its clock pin already hangs on a ``clk`` leaf of the tree. The
specification's Spare cells section gives the mix and the spread, and ``make
check-spares`` lists every group by unit.

A fix must start from the routed database that a clean build of the release
commit gives (``make eco`` on a fresh checkout writes
``build/route/captiva_bq.odb``), never from a stored copy, and ``make
base-digests`` must then find the digests that the commit's Makefile names:
``runs/base-1.7.sha256`` and ``runs/base-compact-1.7.sha256`` at release 1.7
(e6c39f4), ``runs/base-1.8.sha256`` and ``runs/base-compact-1.8.sha256`` for
the layouts built after it (``OUTLINE=compact`` for the derivative). Two clean builds of a release give the same routed
layout, compared instance by instance and wire by wire by ``make
compare-layouts``, with the thread counts that the flow pins (synthesis 4,
placement 8, global and detailed routing 8, the other steps 4). A build with
other thread counts can differ.

Rewire the spares and change wires and vias only. A metal-only change must
not add, remove, move, resize or refill any cell, the decaps and fillers
included, because sign-off's ``frozen`` check with ``base_layers`` compares
every cell and its place with the start database. The sites next to each
spare group hold fillers only, with no metal but the rails, so the router can
reach the spare pins on M1 and M2. Disconnect a spare input from its tie net
before you connect it to the fix, and leave the unused inputs tied. Then hold
the change to the base with the checks that the specification's Metal-only
changes section lists: the masks layer by layer (``make compare-gds``), every
clock pin within 0.5 ps (``make clock-pins-compare``), the spares with the
patch list (``make check-spares SPARES_PATCH=...``) and the views
(``make views-against-release``).

Release 1.3 was made this way on the base layers of 1.2. It builds from its
own commit (24f3dfc), where ``make LAYOUT=eco`` rebuilds the 1.2 base and the
change on it; its scripts and patches are kept in ``eco/`` (``eco/README.rst``). Release 1.4 has the 1.3 counter behaviour in its RTL and new
base layers, and release 1.5 new base layers again. Release 1.7's layouts,
built from the masked-ready RTL, are new base layers once more, and so are the
layouts built after it (Changes since release 1.7), from which a later fix
starts once they are released.

Changes since release 1.7
-------------------------

These layouts are not released yet; release 1.7's stay buildable from its
commit.

* Both layouts are built again from the same RTL, floorplans, pins, bumps,
  grid and SRAM leads, with a flow that times them as sign-off does
  (Captiva-BQ specification, Timing margins), so every view but the LEF
  abstracts is new. The block's abstract is still 1.3's file, and the
  derivative's equals 1.6's.
* Balance your tree to the new latencies (Clocks): the block's ``clk``
  registers at 231.6, 176.7 and 146.1 ps at SS, TT and FF
  (1.7: 232.6, 177.4 and 146.7 ps), the derivative's at 232.1, 175.3 and
  144.1 ps (1.7: 232.3, 175.6 and 144.4 ps).
* The hand-off SPEF is OpenROAD's extraction, as sign-off's is (Views).
* The derivative closes setup at +26.5 ps (1.7: +23.1 ps) and its worst
  clock pin slew is 60.1 ps at SS (1.7: 74.1 ps).

Changes in release 1.7
----------------------

* ``pt_ready``, ``qry_ready`` and ``apb_pready`` are masked with the
  synchronised reset of their domain, so no transfer completes at an edge at
  which the reset already clears the logic behind the port (Captiva-BQ
  interface, Clocks and resets). Each leaves through its flop and one gate.
  The port budgets are unchanged. At SS and the table's smallest load and
  slew, ``clk`` to ``pt_ready`` rises in 410.9 ps (402.5 ps in 1.6),
  ``qry_ready`` in 452.7 ps (451.9 ps) and ``apb_pready`` in 366.1 ps
  (358.7 ps) on the block.
* Both layouts are built again from this RTL, so every view but the LEF
  abstracts is new. The block's abstract is still 1.3's file, and the
  derivative's equals 1.6's. The pins, bumps and grid do not change.
* Balance your tree to the new latencies (Clocks): the block's ``clk``
  registers at 232.6, 177.4 and 146.7 ps at SS, TT and FF
  (1.6: 234.7, 177.8 and 146.2 ps), the derivative's at 232.3,
  175.6 and 144.4 ps (1.6: 232.3, 176.5 and 144.9 ps).
* ``scan_en`` is held static in each mode and timed in neither (Port
  budgets).

Changes in release 1.6
----------------------

Release 1.6 adds a derivative, ``captiva_bq_compact``, for NPU floorplans with
less room. It is the same design as the block (RTL, ports, modes, port
budgets in picoseconds and scan chains by count) in an outline of 150.768 x
194.4 um (29,309 um2, against the block's 33,942 um2), closed and signed off
at 1.067 GHz alone. The block of 1.5 does not change: its routed database has
1.5's digests, and its views keep 1.5's files and names. The figures below
are sign-off's on the derivative's layout (``runs/compact-1.6.rst``) unless
named. What changes for you:

* Choose one layout for each copy. ``make handoff`` writes the derivative's
  views to ``build/compact/handoff/`` beside the block's in
  ``build/handoff/``, each file named ``captiva_bq_compact`` where the block's
  is named ``captiva_bq`` (``captiva_bq_compact.lef``,
  ``captiva_bq_compact_SS.lib``, ``captiva_bq_compact_func.sdc``,
  ``captiva_bq_compact_bumps.csv``), and checks them against the derivative's
  routed block (``build/compact/checks/views/1067/``). Inside the views the
  cell is ``captiva_bq`` in both layouts, so an NPU netlist that holds copies
  of both must rename one of them.
* The derivative has its own LEF abstract. Its pins keep the block's names,
  layers, shapes, sides and order, spread along its shorter edges: the
  streams on the west edge from 86.3 to 139.2 um, the group interface on the
  east edge from 52.9 to 142.2 um, and ``clk``, ``rst_n``, APB and scan on
  the north edge from 3.6 to 86.3 um, with ``clk`` at 63.948 um. The grid is
  the block's, with M9 straps as the supply pins.
* The bump map keeps three columns and four rows, six bumps a rail, VDD at the
  south-west bump, on the 50 um lattice centred on the derivative's die
  (centres at x 25.384, 75.384 and 125.384 um and y 22.2, 72.2, 122.2 and
  172.2 um). The grid note gives the map and the drop.
* The ``clk`` latency is 232.3 ps at SS, 176.5 ps at TT and 144.9 ps at FF,
  and the ``apb_pclk`` latency 234.3, 164.8 and 125.1 ps (the block at
  1.067 GHz: ``clk`` 234.7, 177.8 and 146.2 ps, ``apb_pclk`` 236.9, 165.5
  and 124.5 ps), sign-off's mean arrival by corner. Balance the tree of each
  copy to the figures of its layout.
* The timing models keep every pin and arc of the block's. The group outputs
  leave from the same muxes beside their pins, but the derivative is
  synthesized and repaired at 0.937 ns, so those muxes are smaller: at SS
  ``clk`` to ``grp_data[61]`` rises in 730.3 ps at the table's largest load
  (92 fF), against the block's 493.3 ps, and the outputs' transitions there
  are up to 384.5 ps longer. Within the SDC's 5 fF load every arc stays
  within its budget (``make views``). The stream inputs' setup constraints
  grow by up to 126.6 ps at the table's largest slews.
* Peak power at SS is 40.76 mW, 3.41 mW of it in the clock network (the block
  at 1.067 GHz: 41.64 and 3.65 mW), and the static drop at peak 1.10% on each
  rail.
* The block's ``shift`` constraints now name the same reference registers as
  its ``func`` constraints, because each mode's constraints are written in a
  session of their own. The budgets are unchanged, and the reference
  registers lie within 0.02 ps of the mean arrival (1.5's within 0.11 ps).

Changes in release 1.5
----------------------

Release 1.5 is a new set of masks that closes the block at 1.2 GHz and is
signed off at both speed grades from one layout. Ports, pins, modes, budgets
in picoseconds, outline, grid and bump map are those of 1.4. The figures
below are sign-off's on the 1.5 layout (runs/release-1.5.rst) unless named.
What changes for you:

* Two speed grades come from one layout. Take the views of your grade: the
  1.067 GHz grade keeps 1.4's file names (``captiva_bq_SS.lib``,
  ``captiva_bq_func.sdc``) and the 1.2 GHz grade's carry the grade
  (``captiva_bq_1200_SS.lib``, ``captiva_bq_1200_func.sdc``). The two grades'
  SDC differ only in the ``clk`` period and what follows from it (the core
  reset and scan inputs at half the period, the bound on the crossings); the
  ``shift`` files are equal. The two grades' Liberty models are the same
  model under two library names, since no arc of the block depends on the
  period (they differ by 0.06 fs in one minimum period value).
* The LEF abstract stays 1.3's file (``make lef-against-1.3``).
* Each ``grp_data`` bit now leaves the block through a two-input mux beside
  its pin, not straight from a flop (``grp_valid`` still comes from a flop),
  and ``grp_ready`` reaches 51 flops through a buffer tree and one gate (Port
  budgets). The port behaviour is as ``doc/interface.rst`` specifies, cycle
  for cycle.
* The ``clk`` latency is 234.7 ps at SS, 177.8 ps at TT and 146.2 ps at FF
  (1.4: 233.4, 176.2 and 144.7 ps), and the ``apb_pclk`` latency 236.9 ps at
  SS, 165.5 ps at TT and 124.5 ps at FF (1.4: 245.3, 171.7 and 129.1 ps), the
  same at both grades (sign-off's mean arrival by corner). Balance your tree
  to the new figures: ``clk`` moves by 1.6 ps at most, ``apb_pclk`` falls by
  up to 8.4 ps.
* The Liberty models keep every pin and arc, with new values throughout.
  The largest changes are on the group outputs, whose muxes drive harder
  than 1.4's flops: ``clk`` to ``grp_data[61]`` at SS falls from 685.1 to
  462.7 ps at the table's largest load (92 fF), and the output transition of
  ``grp_data[32]`` there from 704.2 to 333.8 ps. ``grp_ready`` now needs
  173.5 ps of hold at SS (1.4: 129.6 ps, at the smallest slews) and its setup
  constraint falls from +16.6 to -59.1 ps, because it reaches its flops
  through a longer tree. The block's own ``clk`` minimum period in the model
  falls from 909.5 to 812.5 ps at SS. 546 pins move by more than 1 ps at SS
  (``make views-against-release`` against release 1.4's views). Every arc
  stays within its budget at each grade (``make views``, both grades).
* At 1.2 GHz the block draws more: peak power 46.77 mW at SS, 4.10 mW of it
  in the clock network, against 41.64 mW and 3.65 mW at 1.067 GHz on the same
  layout (1.4: 40.07 and 3.08 mW). Leakage at SS is 0.481 mW (1.4: 0.208 mW),
  since 5.9% of the cells are SLVT where 1.2 GHz needs them.
* Setup at 1.2 GHz has +6.5 ps of margin at SS on ``grp_ready``, below the
  +25 ps that the release aims at (``signoff/pending``); sign-off passes it,
  and your ``grp_ready`` budget is the one the SDC states.

Changes in release 1.4
----------------------

Release 1.4 is a new set of masks with the RTL of 1.3 and clock gates for
seven register groups, flavour swaps for leakage and scan chains ordered by
clock arrival. Ports, pins, modes, budgets, outline, grid and bump map are
those of 1.3. What changes for you:

* The registers behave as in 1.3, now from the RTL: ``POINTS_DROPPED`` and
  ``PARITY_DROPS`` count the drops since the configuration in force took
  effect, or since a core reset, and stop at 0xFFFF (``doc/interface.rst``).
* The LEF abstract is the same file as 1.3's, byte for byte
  (``make lef-against-1.3`` holds it to ``runs/lef-1.3.sha256``). The pins
  are placed from the 1.3 floorplan, so your floorplan and wiring of the block
  stay as they are.
* The ``clk`` latency is 233.4 ps at SS, 176.2 ps at TT and 144.7 ps at FF
  (1.3: 221.3, 169.9 and 141.3 ps), and the ``apb_pclk`` latency 245.3 ps at
  SS, 171.7 ps at TT and 129.1 ps at FF (1.3: 221.6 ps at SS). Balance your
  tree to the new figures. The ``clk`` latency at SS moved by 12.1 ps, more
  than the 10 ps that the release aimed at.
* The Liberty models keep every pin and arc, with new values throughout,
  because every path of the block was placed and routed again. The largest
  changes are the ``clk`` to ``qry_ready`` output arc at SS, 692.7 to
  901.8 ps at the table's largest load (92 fF), and the setup constraints of
  the APB inputs, which fall by up to 125 ps at TT (``apb_penable``, 312.0 to
  186.7 ps). 546 pins move by more than 1 ps at SS. Every arc stays within its
  budget (``make views``).
* The scan chains have a new order: each chain keeps its ports, its length
  (1,162 or 1,163 flops) and the ``apb_pclk`` head with its lockup latch, but
  the flops follow the clock tree's leaves. The hand-off now carries the
  order (``captiva_bq_scan_chains.csv``). Regenerate your scan patterns from
  it.
* Peak power at SS falls from 44.36 to 40.07 mW, 3.08 mW of it in the clock
  network (4.09 in 1.3), and leakage from 0.265 to 0.208 mW
  (``runs/power-1.4.rst``).
* A later functional fix comes as a metal-only change on the 1.4 base layers
  (Metal-only changes, above).

Changes in release 1.3
----------------------

Release 1.3 changes the two drop counters in metal alone, on the base layers
of 1.2. ``POINTS_DROPPED`` and ``PARITY_DROPS`` now count the drops since the
configuration in force took effect, or since a core reset, and stop at 0xFFFF.
Taking effect clears them together with ``ERROR``. If your driver applies the
configuration at each frame boundary, it reads each frame's drops, and 0xFFFF
means 65,535 or more. The other three counters still wrap and clear at a core
reset only. Ports, the other registers and the snapshot timing are as in 1.2.
What changes for you:

* The masks that change are M2, M3, M4, M5 and M6 and the vias V1 to V5. M1
  gains shapes only inside existing M1, and every layer below M1, M7, the
  grid's M8 and M9 and the vias V6 to V8 are those of 1.2, shape for shape
  (``make LAYOUT=eco compare-gds``). Every cell keeps its master, place and
  orientation: 48 spare cells are rewired, and no cell is added or removed.
* The LEF abstract is the same file as 1.2's (``views-against-base``).
* The Liberty models keep every pin and arc. Their largest change is the
  ``clk`` to ``scan_out[0]`` arc, up to 69.4 ps slower at SS (461.8 to
  531.2 ps at a 40 ps clock slew and 11.5 fF), because the last flop of scan
  chain 0 is a bit of ``POINTS_DROPPED`` and now also drives the patch. This
  output is timed in scan shift only, against 5 ns. The setup and hold
  constraints of the APB inputs move by up to 23.1 ps at SS
  (``apb_pwdata[15]``), because new wires run beside their input nets in the
  north-west corner, and the ``apb_pclk`` minimum period from 999.3 to
  1011.5 ps. 35 pins move by more than 1 ps at SS, all of them APB or scan
  pins. The ``grp_*``, ``pt_*`` and ``qry_*`` arcs move by less than 1 ps.
* The clock latencies are those of 1.2: ``clk`` 221.3 ps at SS (169.9 ps at
  TT, 141.3 ps at FF) and ``apb_pclk`` 221.6 ps at SS. No clock pin's slew or
  arrival moved by more than 0.25 ps at any corner.
* 672 spares are left for the next change. The four groups beside the
  counters (``spare_config_0``, ``spare_config_1``, ``spare_apb_0`` and
  ``spare_admission_0``) are used in part, so the next fix in the north-west
  corner reaches farther: the worst distance from a cell to a whole unused
  group is 67.4 um.

Changes since release 1.1
-------------------------

Release 1.2 adds spare cells and decaps to the base layers, with the RTL,
ports, pins, modes, budgets, outline and grid of 1.1. What changes for you:

* The routed netlist holds 720 spare cells and 60 tie cells more (see
  Metal-only changes). The 60 spare flops hang on ``clk`` leaves and are in no
  chain, so each chain keeps its 1,162 or 1,163 flops.
* The GDS holds 36,066 decaps (7,579 um2) in the free sites. They are
  physical-only and stay out of the netlist.
* The ``clk`` latency falls from 233.1 to 221.3 ps at SS (177.5 to 169.9 ps
  at TT, 146.7 to 141.2 ps at FF), and the ``apb_pclk`` latency from 247.1
  to 221.5 ps at SS. Balance your tree to the new figures.
* Setup at SS is +41.0 ps (+42.8 in 1.1) and hold at FF +15.4 ps (+17.9).
* A later functional fix comes as a metal-only change on this release's base
  layers.

Changes since release 1.0
-------------------------

Release 1.1 reworks the block's clock structure, and its ports, pins, modes
and budgets are those of 1.0. What changes for you:

* The ``clk`` latency falls from 281 to 233 ps at SS (207 to 178 ps at TT,
  170 to 147 ps at FF), and the ``apb_pclk`` latency from 268 to 247 ps at SS.
  Balance your tree to the new figures.
* Hold at FF rises from +8.4 to +17.9 ps and setup at SS from +16.9 to
  +42.8 ps, so the block leaves you more room for flat hold.
* Both modes' SDC set a 75 ps clock path slew limit. A top that reads the
  block's SDC inherits it on the block's clock pins.
* The Liberty views are written and checked as in 1.0, from the new layout.
  Their clock-to-output arcs carry the shorter latency.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 38

   * - mode
     - clocks
     - ``scan_en``
     - timed
   * - ``func``
     - ``clk`` 0.937 ns, ``apb_pclk`` 10 ns, asynchronous
     - 0
     - everything, setup at SS, hold at SS and FF
   * - ``shift``
     - ``clk`` and ``apb_pclk`` both 10 ns, one phase
     - 1
     - the scan chains and every port but ``scan_en``

The block has full scan in 8 chains, from ``scan_in[n]`` to ``scan_out[n]``,
of 1,271 or 1,272 flops each, stitched in placement order and ordered again by
clock arrival once the tree stands. The derivative's chains have the same
lengths. To shift, the tester holds ``scan_en`` high and drives ``clk`` and
``apb_pclk`` from one 100 MHz clock, in phase, for 1,272 cycles a load.
``scan_out`` is not specified while ``scan_en`` is low. No capture mode is
constrained, so capture at speed is not signed off.

Chain 0 begins with every ``apb_pclk`` flop, followed by a lockup latch
(``DLLx1_ASAP7_75t_R``) that holds the last APB bit for half a period before
the ``clk`` flops, so ``scan_in[0]`` is timed on ``apb_pclk``. No chain ends
on a synchroniser's first stage. The clock gates take ``scan_en`` as their
test enable, so every gated clock runs while the chains shift. Each scan flop
has only an inverted output, through which the chain runs, so a chain with an
odd number of flops returns its pattern inverted. Placement writes the order of
every chain to ``scan_chains.csv`` (chain, position, instance, cell and
clock), from which the tester's patterns are built.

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

Supply, bumps and drop
----------------------

The block has one supply, VDD and VSS, with no ring and no power switch. Its
supply pins are the M9 straps of its mesh, and it takes its current from 12
core bumps, six a rail, on a 50 um lattice centred on the die. The rails
alternate like a chequerboard, with VDD at the south-west bump, whose centre
is at (31.0, 29.76) um from the die's lower left corner. Each bump has a
20 um footprint that covers four M9 straps of its own rail.

You must place each copy so that its 12 bump centres fall on the package's
core bump lattice, with each bump on a package bump of its own rail. The
lattice therefore fixes the block's origin to a 50 um step in each direction.
A step of 50 um in one direction alone swaps the rails, so with the lattice's
VDD and VSS alternating the same way, the copy's x and y steps from a VDD
bump must add up to an even multiple of 50 um. A copy mirrored east to west
keeps its pattern, because the three columns are symmetric about the centre.
A copy mirrored north to south swaps the rails of its four rows, so it needs
an odd step instead. The M9 straps are lined up with the bumps in the LEF, so a
copy that is off the lattice lands its bumps between straps of the wrong rail.

The block is held to 3% static drop per rail at 1.25 times its peak draw,
measured from its bump centres to its cells, which is 2.4% (15.1 mV) at peak
draw itself. That share is the block's alone. The drop in the package, the
bumps and the NPU's own grid adds to it, and with four copies drawing peak
power at once you must budget that at the top. The grid note gives the
straps, the bumps and the worst drop on each rail.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - activity, at SS
     - block at 1.067 GHz
     - block at 1.2 GHz
     - derivative at 1.067 GHz
   * - peak draw (``+test=peak``)
     - 41.52 mW
     - 46.64 mW
     - 41.22 mW
   * - of it in the SRAMs
     - 28.17 mW
     - 31.69 mW
     - 28.17 mW
   * - of it in the clock network
     - 3.52 mW
     - 3.95 mW
     - 3.77 mW
   * - peak draw with every lane and bank busy each cycle, times 1.25
     - 52.46 mW
     - 58.93 mW
     - 52.08 mW

The peak figures come from sign-off's power check in the record run of commit
7b0f37e on a clean checkout, and the last row from ``make
ir-full-duty`` in the same run, which fills in the lanes' and banks' idle
cycles of the peak run before it takes 1.25 times the power. The sustained
workload (``+test=workload``) draws 41.96 mW on the block at 1.067 GHz and
41.63 mW on the derivative, 0.44 and 0.41 mW more than the peak run, because it
sends a group every 10.5 cycles against every 17.8 (``make power-census`` on
the same run's build). Plan the NPU's
supply for 58.93 mW a copy of the block at 1.2 GHz, 52.46 mW at
1.067 GHz and 52.08 mW a copy of the derivative, which is what each grid
is signed off at.

Every power figure is an estimate, because the SRAM power is the requirements'
figure at one access per cycle (4.0 mW for each coordinate bank, 1.5 mW for
each cell table, 3.0 mW for each result buffer, 28.0 mW for the ten) and the
SRAM views are typical only.

SRAM macros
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
so the same view serves every corner with a 10% derate. The GDS holds no
layout inside the macro instances, and LVS cannot see into them. The flow
reads copies of their Liberty without internal power and leakage, and the
simulations use the project's own behavioural models with the macros' names
and pins. Every timing, power and drop figure that rests on these views is an
estimate. The memories that replace them must keep their names, pins, outlines
and pin positions, and the block must then be timed and signed off again.
