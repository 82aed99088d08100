Captiva-BQ specification
========================

Captiva-BQ is the ball-query grouping engine of the lidar perception NPU. A
tile of up to 2,048 points is binned into a 16x16x4 grid of cubic cells, and
each query centroid is then answered with the indices of up to 32 tile points
within a radius of it. The block is flat, in ASAP7, clocked at 1.067 GHz
(0.937 ns), with ten SRAM macros and its own bump-fed power grid. The NPU
carries four of them.

The ports, registers, grouping result, output order and resets are
specified in the Captiva-BQ interface and are not repeated here.

Units and data flow
-------------------

Points enter on the west edge, pass through binning into the cell tables and
coordinate banks, are read back by the sequencer into the distance lanes, and
leave as packed groups on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - unit
     - job
     - planned cells
   * - ``bq_binning``
     - clear, count, prefix and scatter phases of each tile, cell of each
       point, drops, tile control
     - 3k
   * - ``bq_admission``
     - input register, scoreboard lookup, waiting register, dispatch of a
       centroid to a context, a slot and a queue entry
     - 1k
   * - ``bq_scoreboard``
     - 16 entries keyed by the 48-bit centroid, each pinning one result slot
     - 2k
   * - ``bq_sequencer``
     - four query contexts with up to two open cells each, the 27-cell walk,
       skip test, table reads, bank reservation, early stop
     - 7k
   * - ``bq_lane`` (``LANES`` of them)
     - one point against one centroid per cycle
     - 4k each
   * - ``bq_collector``
     - hits of each context in walk order, stop at the group size, finished
       group to its result slot
     - 5k
   * - ``bq_result_buffer``
     - two 64x256 SRAMs as 64 slots of 512 bits, output queue of 64 entries
     - 2k
   * - ``bq_output``
     - two-entry skid buffer at the east edge
     - 1.5k
   * - ``bq_apb_registers``, ``bq_config_sync``
     - APB register file, configuration and status crossings
     - 1.5k
   * - ``bq_sram_bank``, ``bq_sram_table``, ``bq_sram_result``,
       ``bq_clock_gate``, ``bq_synchronizer``
     - wrappers of the macros, the clock gate and the two-flop synchroniser
     -

With 8 lanes the units add up to about 50,000 cells. ``LANES`` is set at the
first synthesis to the value whose cell count comes nearest 50,000. The RTL
supports 8 lanes (two per bank, lane ``2b`` and ``2b+1`` on the two halves of
bank ``b``) and 4 lanes (one per bank, each bank word taking two cycles). With
4 lanes the throughput goal becomes 9,216 cycles (18 per group).

The cell count of the first synthesis, and the value of ``LANES`` chosen from
it, will be recorded here.

Binning
-------

Binning owns the tables and banks in every phase but GROUPING
(``mem_owner`` = 1), and the sequencer owns their read ports in GROUPING. The
sequencer never writes.

Each point passes an input register and then the cell computation, which
subtracts the origin on 17 bits and shifts by ``CELL_SHIFT``. The cell's
parity ``{y[0], x[0]}`` selects table and bank ``t``, and its table address is
``{z[1:0], y[3:1], x[3:1]}``. Each parity therefore has 256 table entries and
512 bank slots (256 words of two slots), which is why a parity holds at most
512 points.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - phase
     - work
   * - CLEAR
     - zero all four tables in parallel, 256 cycles
   * - IDLE
     - take a pending configuration, wait for the first point
   * - COUNT
     - read-modify-write of the entry's ``count`` for each kept point
   * - PREFIX
     - all four tables in parallel, entry by entry: ``start`` is the running
       sum of the counts and ``write_pointer`` starts equal to it
   * - SCATTER
     - read-modify-write of ``write_pointer`` and of one 64-bit half of the
       bank word for each kept point
   * - GROUPING
     - tables and banks read by the sequencer

Both read-modify-write pipelines forward the entry in flight, because
consecutive points often fall in one cell, and they drop ``pt_ready`` when the
pipeline must stall. Each pass keeps a point counter per parity and drops every
point past the 512th of its parity, so the counts always equal what the
scatter pass writes. The scatter pass pulses ``ev_point_dropped`` and
``ev_parity_drop`` for the status counters.

A table entry (``table_entry_t``) holds ``start`` (9 bits), ``count`` (10
bits) and ``write_pointer`` (10 bits). Slot ``s`` of a parity lies in bank word
``s >> 1``, half ``s[0]``, and half ``h`` holds ``{index[10:0], z, y, x}``
(59 bits) in bits ``[64*h +: 59]`` with the rest zero. A word can hold the last
point of one cell and the first of the next, so every bank read carries a
two-bit valid mask computed from ``start`` and ``count``.

One tile counter governs both streams. The tile ends, CLEAR of the next tile
starts and the scoreboard is flushed when ``TILE_QUERIES`` centroids have been
admitted, the admission waiting register is empty, and every context has issued
its last table and bank read (``reads_done``). The waiting register must be
empty, its centroid either given a context or queued as a replay, because a
centroid still waiting at the clear would read cleared tables, or hold a
scoreboard hit whose slot the flush had just released (design review, S2).
In IDLE, ``pt_ready`` also waits until every admitted centroid's group is in
its slot (``grouping_idle``).

Grouping pipeline
-----------------

Admission looks the centroid up in the scoreboard and holds it in a waiting
register, so that a context that frees can start its table read in the next
cycle. A hit queues ``{tag, pinned slot}`` and needs only an output queue
entry. A miss needs a free context, a free slot and a queue entry, and its
centroid replaces the oldest scoreboard entry.

Each context walks the 27 cells in the order that the interface gives and
skips a cell that lies outside the grid, is empty, or whose nearest point is
farther than the radius (exact test on the squared box distance). The radius
never exceeds the cell size, so the 27 cells hold every hit.

Every cycle each bank serves at most one context and each table one read. The
bank is arbitrated when the table read is issued. The grant reserves that bank
two edges later for the cell's first word, and a context that loses retries
its table read, not its bank read. A context can have two cells open at once
when they lie in different banks, so it can read two banks in one cycle. Lanes
``2b`` and ``2b+1`` always take the two halves of bank ``b``, with the
centroid of the context that won bank ``b``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - E0
     - table SRAM captures the cell's address, the bank slot at E2 is reserved
   * - E1
     - table word registered at the table
   * - E2
     - bank SRAM captures the word address, the sequencer registers
       ``lane_issue``, ``lane_mask`` and ``lane_centroid`` for the bank
   * - E3
     - per-axis differences, index and valid registered in the lane beside
       the bank pins
   * - E4
     - absolute values, partial products and the first carry-save levels
   * - E5
     - last carry-save levels and the compare with the squared radius, hit
       and index registered (lane outputs)
   * - E6
     - per-context hit count registered in the collector
   * - E7
     - the sequencer adds the count and stops the context at the group size

A cell's first word therefore has its hit count six edges after its table
read, within the fixed budget of nine cycles, and the testbench
asserts this for every cell. Neither the SRAM paths nor the squarers gain a
stage. The subtract shares the cycle of the bank read, and the sum of three
squares with its compare is split over two cycles, because one cycle of it
does not fit 0.937 ns at SS without far more than 25% SLVT.

The total that stops a query counts the hits of finished cells and of the
oldest open cell only. The collector holds the hits of the newer open cell and
adds them when the older cell finishes. Counting the newer cell at once could
reach the group size while the older cell still had hits to report, and the
stop would then cut points that come earlier in walk order (design review,
S1). A context that stops can still have up to seven cycles of reads in
flight, and the collector drops their hits. A group is thus the first
``GROUP_SIZE`` hits in walk order, whatever the interleaving of contexts.

The collector writes a finished group (count and 32 indices with the repeats
filled in) to its result slot through ``group_valid`` and ``group_ready``, and
keeps it until it is taken.

Throughput
~~~~~~~~~~

Bank contention sets the throughput. On the dense workload a query reads
about 23 bank words on average (29 for an interior centroid). Four contexts
with one open cell each reach only about 2.6 words per cycle, and with the
cycles lost at admission that comes to about 9.5 cycles per group, without
margin against the 10 that the goal allows (512 groups in 5,120 cycles). The
waiting register and the second open cell per context are there to recover
that margin. A cycle-level model of admission and arbitration on the workload
must show at least 5% margin at 8 lanes before the sequencer RTL is final.

The result of that model, and the workload cycles that ``+test=workload``
measures, will be recorded here.

Scoreboard, result buffer and output order
------------------------------------------

Groups leave in centroid arrival order, replays included. The output queue
holds 64 entries ``{tag, slot}`` in arrival order. Its head is read from the
two result SRAMs once its slot is complete and passed to ``bq_output``. A slot
holds ``count`` (6 bits) and 32 indices of 11 bits, 358 of its 512 bits.

A slot is free when no queue entry refers to it (a reference count per slot)
and no scoreboard entry pins it. A scoreboard hit keeps its slot pinned from
the lookup until its queue entry is written, so a flush in between cannot free
it. The scoreboard replaces its oldest entry and is flushed at every tile
start and whenever a configuration takes effect. A flushed entry releases its
pin, and the slot becomes free once the queue no longer refers to it. A
repeated centroid that arrives while its first query is still running queues
a replay of the same slot, which is sent after the original because the queue
is in order. A centroid equal to one still in the waiting register, or just
dispatched, may miss and be computed again. Its group is the same, and only
``REPLAYS`` differs.

These replay rules are model-checked in Murphi, at the smallest sizes at which
requests collide, by ``make model``, which runs outside CI.

``bq_output`` is a two-entry skid buffer. ``grp_ready`` drives the load enable
of the head registers (``grp_valid`` and ``grp_data``, 367 flops) through a
buffer tree, because it must act at the edge where it is sampled. The ready
towards the result buffer is a register. No other logic sees ``grp_ready``
combinationally.

Memories
--------

All ten macros are single port with a one-cycle read. The address is captured
at an edge and the read data is valid after it until the next access. A read
during a write returns the old data. Their signal pins lie on M4 along the
west edge of the macro, and their supply pins are M4 stripes across it.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 16 24

   * - instances
     - macro
     - size (um)
     - power (mW)
     - use
   * - ``u_bank0`` to ``u_bank3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4.0 each
     - coordinate banks
   * - ``u_table0`` to ``u_table3``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1.5 each
     - cell tables
   * - ``u_result0``, ``u_result1``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3.0 each
     - low and high half of each result slot

The power figures are the requirements' estimates at one access per cycle, and
add up to 28 mW for the ten macros. The kit's views are typical only
(218 ps clock to output), so a 10% derate applies, and every figure that rests
on them is an estimate. The kit's simulation models OR their writes and
``fakeram7_64x256`` has none, so the project simulates its own behavioural
models, with the macros' exact names and pins.

Each wrapper clocks its macro through a ``bq_clock_gate`` enabled by ``ce``,
so an idle macro gets no clock edge.
``bq_clock_gate`` is ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 44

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
     - scan chains and all ports

Timing is closed at SS (0.63 V, 100 C) with 5% OCV and hold also at FF, with
28 ps setup and 8 ps hold uncertainty, and at most 25% of instances SLVT.

The core clock is one eighth of the 8,533 MT/s LPDDR5X rate that the tile DMA
follows. It enters at the north edge above the sequencer. The SRAM clock pins
are taken from a tree level about 40 ps ahead of the register leaves. That
covers the macros' 50 ps hold without a wall of hold buffers. The read data
paths gain those 40 ps, and the address and write data paths into the macros
lose them. Lanes, banks and tables have clock gates.

Full scan uses 8 chains balanced to within one flop and stitched by placement.
The ``apb_pclk`` flops sit at the head of one chain, followed by a lockup
latch (``DLLx1``). No chain ends on a synchroniser's first stage.

Resets
~~~~~~

Each reset pin passes a ``bq_synchronizer`` (flops ``stage1_q`` and
``stage2_q``, no reset) in its own domain, and the registers behind it use a
synchronous reset, because ASAP7 scan flops have no asynchronous reset.
Datapath registers and the configuration shadow have no reset, and the clock
must run during reset. What each reset does and its minimum length are in the
interface (Clocks and resets).

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

An accepted apply loads the APB-side configuration shadow and raises ``req``.
The core synchronises ``req``, copies the shadow into its pending register
within three cycles, computes ``radius_sq`` with a sequential shift-add, and
raises ``ack``. The APB side synchronises ``ack`` and drops ``req``, and the
core drops ``ack`` when it sees ``req`` low. ``APPLY_BUSY`` is ``req`` or the
synchronised ``ack``, and a new apply is refused while it is set, so the
shadow never changes while the core may be copying it. The handshake has four
phases, so a reset of either side alone cannot fake a request.

A core reset leaves the default configuration in force and sets
``need_config``. Its synchronised copy makes the APB side raise ``req`` again
when an apply has been accepted since the last APB reset, and the last applied
values then take effect in IDLE.

The pending configuration takes effect only in IDLE, before the first point
of a tile is accepted, because taking it later would change the cells of
points already counted. A configuration written between two tiles can still
reach the core after the next tile's first point and then wait for the tile
after it, so software must see ``APPLY_BUSY`` at 0 before it starts a tile's
DMA (design review, S3). The configuration also waits until every group of
the previous tile has been written to its slot, because the lanes and the
collector read the radius and the group size of the configuration in force
while the old tile's last words are still in the pipeline (design review,
S4). Taking it flushes the scoreboard.

Status returns as a snapshot (``status_t``) under a second four-phase
handshake (``sreq``, ``sack``) that repeats continuously.

Ports
-----

Every stream input goes straight into a flop and every stream output comes
straight from one, except ``grp_ready``, which drives the head load enable.
Port delays are given relative to the mean clock arrival, and port registers
must lie within 5% of the period (47 ps) of it. All ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 22 42

   * - interface
     - edge
     - pins
     - budget outside (ns)
     - left inside, before 28 ps uncertainty
   * - ``clk``, ``rst_n``
     - north
     - 2
     -
     -
   * - ``pt_*``
     - west
     - 50
     - 0.420 in, 0.420 out
     - 517 ps
   * - ``qry_*``
     - west
     - 58
     - 0.420 in, 0.420 out
     - 517 ps
   * - ``grp_*``
     - east
     - 368
     - 0.610 in, 0.610 out
     - 327 ps
   * - ``apb_*``
     - north
     - 83
     - 5.0 in, 5.0 out
     - 5.0 ns
   * - ``scan_*``
     - north
     - 17
     - 50% of the shift period
     - 5.0 ns

The east bus is the tight one. Its 327 ps inside the block, less 28 ps
uncertainty and about 30 ps setup of the head flops at SS, leaves about
270 ps for the ``grp_ready`` tree and the enable mux in front of each head
flop. The 5% derate takes about 13 ps of that. Fanning out to 367 flops takes
three levels of fanout-8 buffers. To keep their wires short, the skid buffer
sits in a column against the east edge, between the result buffers, and the
``grp_*`` pins occupy the middle of that edge beside it, so no head flop is
more than about 50 um of wire from ``grp_ready``. On the output side, the
327 ps cover the clock-to-output of a head flop and its wire to the pin.

Floorplan
---------

The core is 1.3 times taller than wide and sized so that cells and macros fill
52% of it at the first synthesis. The ten macros take 10,135 um2 (5,618 for
the banks, 1,404 for the tables and 3,112 for the result buffers). With about
5,900 um2 of standard cells for 50,000 cells, the total is about 16,000 um2,
so the core is 16,000 / 0.52 = 30,800 um2, and with a height of 1.3 times the
width that gives about 154 um by 200 um. Rounded to whole rows and sites this
is a core of 153.792 x 200.88 um inside a 2.16 um margin, so the die is
158.112 x 205.2 um.

The die size that follows from the measured cell area will be recorded here.

The layout follows the data flow in five columns from west to east (x from
the core's west edge, first estimate).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - x (um)
     - content
   * - 0 to 26
     - input registers, binning, admission and scoreboard, APB and crossings
       in the north-west
   * - 26 to 43
     - banks 0 (south) and 2 (north), mirrored so that their pins face east
   * - 43 to 97
     - lanes of banks 0 and 2 on the west side and of banks 1 and 3 on the
       east side, the sequencer in the middle, tables 0 and 1 at its south end
       and tables 2 and 3 at its north end
   * - 97 to 114
     - banks 1 (south) and 3 (north), pins facing west
   * - 114 to 154
     - result buffers in the south-east and north-east corners, pins facing
       west, the collector between them, the output skid buffer along the
       east edge

Each macro's signal pins sit on its west edge, so a macro mirrored about the
y axis (``MY``) faces east and one in ``R0`` faces west. Macro origins are
snapped to 0.432 um in x and 2.16 um in y, so that their M4 pins sit on tracks
and the rows end cleanly. The banks of a column sit against the south and
north core edges with 32.6 um between them for the wires that cross the
column. The tables of a pair sit back to back at the centre of the middle
column, facing the lanes, with a gap of about 4.2 um between the north pair
through which the clock enters. That leaves about 17 um between each bank and
its table for the lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - instance
     - lower left in the die (um)
     - orientation
     - pins face
   * - ``u_bank0``
     - (28.080, 2.16)
     - MY
     - east
   * - ``u_bank2``
     - (28.080, 118.80)
     - MY
     - east
   * - ``u_bank1``
     - (99.360, 2.16)
     - R0
     - west
   * - ``u_bank3``
     - (99.360, 118.80)
     - R0
     - west
   * - ``u_table0``
     - (61.776, 2.16)
     - R0
     - west
   * - ``u_table1``
     - (74.304, 2.16)
     - MY
     - east
   * - ``u_table2``
     - (61.776, 159.84)
     - R0
     - west
   * - ``u_table3``
     - (74.304, 159.84)
     - MY
     - east
   * - ``u_result0``
     - (122.688, 2.16)
     - R0
     - west
   * - ``u_result1``
     - (122.688, 155.52)
     - R0
     - west

Every macro has a 2.16 um halo, and its pin edge a further 4 um strip free of
cells, so that the router can reach the pins. Pins are placed by script per
edge, on M4 on the west and east edges and on M5 on the north edge. ``pt_*``
take the west edge from 12% to 48% of the core height and ``qry_*`` from 48%
to 84%. ``grp_*`` take the east edge between the result buffers, 98 um from
y = 53.1 to 151.4 um, where even their 368 pins use only one M4 track in five.
``clk`` and ``rst_n`` enter in the gap between the north tables, the APB pins
sit in the north-west and the scan pins beside the north banks and tables.

Power grid and bumps
--------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 follow-pin rails, M5 and M7 vertical and M6 horizontal straps, and an M8
and M9 mesh. The macros' M4 supply stripes join M5 straps over them. Strap
widths and pitches are derived from the drop budget in the grid note, and the
grid is never thinned to close timing.

Supply enters from the package's core bumps, VDD and VSS alternating on a
50 um lattice over the block. Bumps of one rail are therefore 70.7 um apart on
the diagonal and 100 um apart along a row or column. The lattice is centred
on the die, which holds three columns (x = 29.056, 79.056 and 129.056 um) and
four rows (y = 27.6, 77.6, 127.6 and 177.6 um), so six bumps per rail with
VDD in the south-west corner. Inside the lattice the farthest points from a
rail's bumps are the bumps of the other rail, 50 um away, and the farthest
points of the core are its corners, about 80 um from the nearest bump of one
rail. The bump map is a committed table of rail and centre for each bump.

M9 straps may be at most 2 um wide, so a bump cannot land on one wide pad.
M9 instead carries straps 1.5 um wide on a 5 um pitch, the rails alternating
every 2.5 um, so each 20 um bump footprint covers four straps of its own
rail. Every such strap inside a footprint is a source point for sign-off.

Static drop is linear in current, so a 3% drop at 1.25 times peak power equals
2.4% at peak, and sign-off applies 2.4% per rail at the SS corner
(15.1 mV of 0.63 V). Peak draw is the grouping phase of the sustained
workload, with each SRAM at exactly its specified power. The kit's SRAM
Liberty carries about 3 mW of its own per macro, so the flow and sign-off read
copies without internal power and leakage, and the macro figures above carry
the whole of it. In the workload the lanes and banks work only part of the
time, while the requirements' peak has them working every cycle. The
testbench prints the lane and bank duty, and the project's own IR script
scales the lanes' and banks' power to full duty and checks 3% (18.9 mV) at
1.25 times that. All these power figures are estimates, because the SRAM
figures are.

The peak power from the workload, and the drop at 1.25 times peak on each
rail, will be recorded here.
