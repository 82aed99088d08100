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
     - two-entry output head at the east edge
     - 1.5k
   * - ``bq_apb_registers``, ``bq_config_sync``
     - APB register file, configuration and status crossings
     - 1.5k
   * - ``bq_sram_bank``, ``bq_sram_table``, ``bq_sram_result``,
       ``bq_clock_gate``, ``bq_synchronizer``
     - wrappers of the macros, the clock gate and the two-flop synchroniser
     -

With 8 lanes the units were planned at about 50,000 cells, and ``LANES`` is
set to the value whose count at the first synthesis comes nearest that. The
RTL supports 8 lanes (two per bank, lane ``2b`` and ``2b+1`` on the two halves
of bank ``b``) and 4 lanes (one per bank, each bank word taking two beats of
one slot each).

The first synthesis, at SS with every register of the RTL kept, gave these
counts.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``LANES``
     - standard cells
     - with the ten macros
     - standard cell area (um2)
   * - 8
     - 53,484
     - 53,494
     - 7,495
   * - 4
     - 48,287
     - 48,297
     - 6,749

A lane with its share of the collector and wiring therefore costs about 1,300
cells, against the 4,000 planned, and 4 lanes come nearer 50,000. ``LANES`` is
4. The throughput goal is then relocked at 9,216 cycles (18 per group), as
the sign-off limits now state.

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
pipeline must stall. Each pass keeps a point counter per parity, which counts
only points whose cell lies in the grid, and drops every point past the 512th
of its parity, so the counts always equal what the scatter pass writes. The
scatter pass pulses ``ev_point_dropped`` and ``ev_parity_drop`` for the status
counters.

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
centroid replaces the oldest scoreboard entry. It starts in the free context
with the lowest number, which the testbench relies on to probe each context.

Each context walks the 27 cells in the order that the interface gives and
skips a cell that lies outside the grid, is empty, or whose nearest point is
farther than the radius (exact test on the squared box distance). The radius
never exceeds the cell size, so the 27 cells hold every hit.

Every cycle each bank serves at most one context and each table one read. The
bank is arbitrated when the table read is issued. The grant reserves that bank
two edges later for the cell's first word, and a context that loses retries
its table read, not its bank read. A context can have two cells open at once
when they lie in different banks, so it can read two banks in one cycle. With
8 lanes, lanes ``2b`` and ``2b+1`` take the two halves of bank ``b``, and with
4 lanes, lane ``b`` takes the slots of bank ``b`` one beat at a time, in each
case with the centroid of the context that won bank ``b``.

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
     - each axis's square in carry-save form: the partial products of its
       magnitude reduced by a Wallace tree to a sum row and a carry row
   * - E5
     - the six rows and the complement of the squared radius in four
       carry-save levels, the compare from the sign of one addition, hit and
       index registered (lane outputs)
   * - E6
     - per-context hit count registered in the collector
   * - E7
     - the sequencer adds the count and stops the context at the group size

A cell's first word therefore has its hit count six edges after its table
read, within the fixed budget of nine cycles. With 4 lanes the word's second
slot is read one beat later, so its count is complete one edge later, still
well within the budget. An assertion in the sequencer checks in every
simulation that each cell's first bank read comes exactly two edges after its
table read, and the stages after it are fixed. Neither the SRAM paths nor the
squarers gain a stage. The subtract shares the cycle of the bank read, and the sum of three
squares with its compare is split over two cycles, because one cycle of it
does not fit 0.937 ns at SS without far more than 25% SLVT. From release 1.5
no square is completed at E4: its final addition joins the sum of the three
squares at E5, which leaves the squarer stage about 33 ps faster at 0.833 ns
(lane alone, ideal clocks) for 72 more flops a lane.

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

Arbitration
~~~~~~~~~~~

A beat is one bank read: a whole word with 8 lanes, one slot with 4. The
sequencer arbitrates by these rules.

* When several contexts want one table in the same cycle, the youngest query
  wins.
* A context may request its next two cells in one cycle when they lie on
  different tables. The second cell contests only a table that no first cell
  asks for, and only while the first cell of its context wins its own table
  and no known cell holds that bank's slot. The youngest of these queries
  wins, and its second cell is read only together with its first.
* A newer open cell may start at most two beats before the last beat of the
  older open cell of its context.
* The table word read in the previous cycle, taken straight from the macro
  output, decides whether that cell's second beat takes the bank slot two
  edges ahead. A grant therefore never lands on a slot that a known cell
  still needs.
* A context is freed up to four edges before its last bank read. That read
  still lands before the first bank read of the next query in the context.
* The collector buffers two finished groups for the result buffer, and the
  sequencer releases a context only when it holds a credit for one of those
  places.

The bars of the busy slot and of the late table word apply to a table after
its contest, and a stop or a cancelled cell of the winner's context also
leaves the table unread in that cycle. ``make table-contest`` (in ``make
checks``) works out the winner of every table from the sequencer's requests by
these rules, in each cycle of the workload, peak and review runs, and fails
where the grants or the table reads differ.

Throughput
~~~~~~~~~~

Bank contention sets the throughput. The first estimate was about 23 bank
words per query on the dense workload (29 for an interior centroid), with four
contexts of one open cell each reaching only about 2.6 words per cycle. With
the cycles lost at admission that came to about 9.5 cycles per group at
8 lanes, without margin against 10. The waiting register, the second open cell and the rules
above recover that margin.

The cycle-level model of admission and arbitration (``model/throughput.py``,
seed 1) runs 512 centroids on a random dense tile of 2,048 points, with the
radius at a full cell and group size 32. Its tile needs about 21 bank words
per query. It had to show at least 5% margin at 8 lanes before the sequencer
RTL was final.

.. list-table::
   :header-rows: 1
   :widths: 44 10 14 14 18

   * - arbitration
     - ``LANES``
     - cycles
     - per group
     - margin on the goal
   * - chosen rules
     - 8
     - 4,767
     - 9.31
     - 6.9% on 5,120
   * - chosen rules
     - 4
     - 6,683
     - 13.05
     - 27.5% on 9,216
   * - oldest query first
     - 8
     - 5,021
     - 9.81
     - 1.9%
   * - round robin between queries
     - 8
     - 4,906
     - 9.58
     - 4.2%
   * - one table request per context and cycle
     - 8
     - 4,858
     - 9.49
     - 5.1%
   * - newer cell only from the older cell's last word
     - 8
     - 5,231
     - 10.22
     - -2.2%
   * - speculative table read, retried on a clash
     - 8
     - 5,723
     - 11.18
     - -11.8%

With the chosen rules the banks are busy 57.5% of cycles at 8 lanes. Run
``python3 model/throughput.py --compare`` to repeat the table.

The testbench's sustained workload (``+test=workload``, run by sign-off's
bench check) measures the built RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``LANES`` = 4
     - ``LANES`` = 8
   * - cycles, first centroid accepted to last group sent
     - 5,396 (10.5 per group)
     - 3,490
   * - grouping window
     - 5,615 to 10,671 ns
     -
   * - lane duty
     - 72.3%
     -
   * - bank duty, in words
     - 36.1%
     -

The duties are estimated from the reference model. The bench's tile needs
about 15 bank words per query, against the first estimate of 23, because the
exact box test skips more of its cells. With 4 lanes the workload takes
41% fewer cycles than the goal of 9,216 allows.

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

``bq_output`` holds two groups, the one offered on ``grp_*`` and one behind
it, and behaves at its ports exactly as a two-entry skid buffer. Groups
alternate between an even and an odd entry of 366 flops each. A group is
written into its entry when it arrives, through a load enable on the free
clock, so no entry's load depends on ``grp_ready``. Each ``grp_data`` bit is a
mux of its two entry bits, driven by a read select that names the entry at the
head. The read select is kept in 46 copies, one for each row of eight
``grp_data`` pins in their order along the east edge (``PIN_ORDER`` in
``bq_output``), so that every mux takes its select and both data bits straight
from flops. ``grp_ready`` reaches the 46 select copies and the handshake flops
(``grp_valid``, its copy ``head_valid``, ``spare_valid``, the ready towards the
result buffer and the sent event), and nothing else. Each select copy takes
``grp_ready`` at the select of one mux, between its next values with and
without a group taken, which are computed from registers alone and kept as
wires through synthesis. The ready towards the result buffer is a register,
and no path leads from ``grp_ready`` to an output without passing a flop.

Replay protocol models
~~~~~~~~~~~~~~~~~~~~~~

These replay rules are model-checked in Murphi with Rumur by ``make model``,
which runs outside CI. One model has a rule for each message between
admission, the scoreboard, the contexts, the result buffer and the output
queue, and treats a message that a slot's state does not expect as an error.
The other holds every register of the RTL that the protocol reads or writes,
with one rule per clock cycle and only the RTL's stalls and bypasses. Both
check ownership of slots, the data and order of every group sent, and
deadlock. Both run at the smallest size at which requests collide: 2 query
contexts, 3 slots, 2 scoreboard entries, an output queue of 3, 2 distinct
centroids and 4 centroids per tile. They take about 35 s and 110 s on four
threads.

The models fixed these five rules, each of which has a counterexample without
it.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - rule
     - failure without it
   * - A hit keeps its slot pinned from the lookup until its replay is queued,
       also while it waits.
     - A miss dispatched in the cycle of the lookup replaces the hit's entry.
       The slot's earlier groups have left, so the slot is offered to the next
       miss while the replay still waits to read it.
   * - A centroid equal to the miss dispatched in the cycle of its lookup is a
       hit on the slot just allocated.
     - Two equal centroids back to back both miss, the scoreboard holds the
       centroid twice, and a one-hot lookup merges two slot numbers.
   * - The free slot pipeline removes the slot allocated in the current cycle
       from both of its stages.
     - Two misses in consecutive cycles get the same slot.
   * - The scoreboard is flushed only when the input and waiting registers
       are empty.
     - A centroid accepted before the tile end is computed on the next tile's
       data.
   * - There are more slots than scoreboard entries.
     - With as many slots as entries every slot can be pinned while the queue
       is empty, and the next miss waits for ever.

The cycle model also checks these rules of the RTL as they stand. A slot's
reference is dropped when its data has left the result memory, not when the
read is issued. The result buffer reads a slot only when the output's
registered ready is high and no read is in flight, so the output always takes
the data in the next cycle. Group writes take the memory port ahead of reads.

The models leave out timing between messages, the SRAM port and, in the
cycle model, the configuration flush, which the message model covers. A
context is reduced to three states (reading, draining, writing) of one or
more cycles each. The cycle model relies on deadlock detection, because
Rumur's liveness pass had proved only a fifth of its constraints after three
minutes at this size.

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

Each wrapper clocks its macro through a ``bq_clock_gate``, so an idle macro
gets no clock edge. ``bq_clock_gate`` is ``ICGx1_ASAP7_75t_R`` with its test
enable on ``scan_en``. The gate takes its clock ahead of the registers, by the
macro's lead, and its enable needs about 86 ps of setup at SS, so the gate's
enable (``clock_enable``) comes from registers through a few gates and the
exact ``ce`` goes to the macro's own ``ce_in`` pin alone. Binning opens a
table's gate in every CLEAR and PREFIX cycle, and in the count and scatter
passes from a register that is set a cycle ahead for a point of the table's
parity in S2 or S3. Its bank enables come from registers through a few gates,
so they open the bank gates themselves. In GROUPING a table's gate opens while
a context that may still read holds a candidate cell on that table, and a
bank's gate while a cell at E1 or a stream is on that bank. A gate therefore
also passes edges on which ``ce`` stays low, and the macro holds its read data
on those. Assertions in binning and the sequencer check in every simulation
that ``ce`` is never set while the gate is closed. ``make gate-duty`` (in
``make checks``) holds each of the ten SRAM gates to these rules in the peak
and workload runs, and fails on an edge outside them or an access without one.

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

The core clock is one eighth of the LPDDR5X rate that the tile DMA follows:
0.937 ns at 8,533 MT/s, and 0.833 ns at 9,600 MT/s in the faster speed grade
(see Speed grades). The table gives the slower grade's period. The clock
enters at the north edge, through the gap between tables 2 and 3.
Lanes, banks, tables and six register groups have clock gates (see Clock
gating).

Clock tree
~~~~~~~~~~

The ``clk`` port drives the root of the register tree alone, a ``BUFx24``
that the tree builder places beside the pin, so the port net is short. The
root's net runs about 95 um from the north edge to the tree's first level and
also feeds both SRAM trunks, and with a ``BUFx16f`` its far end reached 81 ps
of slew at SS. Release
1.0 hung the ten SRAM branches on the port net as well, which gave it 11 loads
and 47.4 fF with a 200 ps slew at SS and made the whole tree start late. The
clock step now fails if the port net has any other load. The tree's leaves aim
at 37.5 ps of slew at the register clock pins.

Both modes' constraints limit the slew on every clock path pin to 75 ps, twice
the leaves' aim. The limit holds the trunk nets, which drive long wires to a
few large buffers, and the SRAM clock pins, which at 25 fF each are the
heaviest clock loads in the block. Each SRAM clock gate is therefore an
``ICGx8DC``. The limit binds at SS, where slews are longest, and the clock
report judges it at every corner and mode.

The ``clk`` registers' late arrivals at SS must lie within 20.9 ps of each
other (the clock report's spread), with a mean of 270 ps or less. The tree
builder bounds its skew at 30 ps, its reserve for routing included
(``tools/``), which is wider than that spread. Once the layout is routed and
extracted, the route stage therefore moves the cell that drives the
earliest register to the next slower flavour, or the one that drives the
latest to the next faster, one cell at a time and only while the spread
narrows, until it is 20.0 ps or less (``flow/clock_spread.tcl``). Flavours
share footprint and pins, so no wire moves. It does so before the ECO, which
reads its port delays' reference registers on the tree as it stands. On the
layouts handed over it moves three of the block's leaves from LVT to RVT
(23.9 to 19.7 ps) and none of the derivative's (19.7 ps), and the clock
report reads 19.7 and 19.8 ps at sign-off (record run of commit 7b0f37e).

Each SRAM is clocked ahead of the ``clk`` register mean by a lead of its own.
A longer lead gives its read paths as much setup as it takes from its address
and write data paths, so the lead that balances the two setups is

.. math::

   L_{eq} = L_0 + (W_0 - R_0) / 2

where :math:`L_0` is the lead on a reference layout and :math:`R_0` and
:math:`W_0` are its worst read and write setup slacks at SS. A shorter lead
costs write hold at FF, where the lead is a fraction :math:`k` of that at SS.
To keep 20 ps of write hold at FF, 6 ps above the 14 ps target, so that the
macro inputs need no wall of hold buffers, the lead must be at least

.. math::

   L_{min} = L_0 - (H_0 - 20) / k

with :math:`H_0` the worst write hold at FF. Each lead is the larger of the
two, rounded to the nearest 5 ps.

Up to release 1.4 the reference was the 1.0 layout at 0.937 ns on sign-off's
parasitics, which gave 50, 60, 75 and 55 ps for banks 0 to 3, 70 and 55 ps
for the result buffers and 75, 80, 85 and 90 ps for tables 0 to 3. At
0.833 ns the reference is the trial of the 1.4 RTL through global route:
:math:`L_0` and :math:`k` (its lead at FF over that at SS) come from its SRAM
lead table, and :math:`R_0`, :math:`W_0` and :math:`H_0` from the same table
on the global routes, in ps.

.. list-table::
   :header-rows: 1

   * - SRAM
     - :math:`L_0`
     - :math:`R_0`
     - :math:`W_0`
     - :math:`H_0`
     - :math:`k`
     - :math:`L_{eq}`
     - :math:`L_{min}`
     - lead
   * - bank 0
     - 53.1
     - 76.5
     - 5.9
     - 45.9
     - 0.77
     - 17.8
     - 19.4
     - 20
   * - bank 1
     - 62.1
     - 78.6
     - -8.2
     - 43.7
     - 0.70
     - 18.7
     - 28.3
     - 30
   * - bank 2
     - 79.5
     - 76.0
     - 34.3
     - 78.5
     - 0.78
     - 58.6
     - 4.2
     - 60
   * - bank 3
     - 57.8
     - 32.1
     - 46.8
     - 66.3
     - 0.85
     - 65.1
     - 3.2
     - 65
   * - result 0
     - 72.5
     - 476.3
     - 68.1
     - 37.3
     - 0.64
     - -131.6
     - 45.4
     - 45
   * - result 1
     - 58.5
     - 462.4
     - 59.2
     - 47.7
     - 0.86
     - -143.1
     - 26.3
     - 25
   * - table 0
     - 77.2
     - 33.4
     - 34.9
     - 61.8
     - 0.68
     - 78.0
     - 15.7
     - 80
   * - table 1
     - 84.6
     - 30.7
     - 28.9
     - 58.6
     - 0.60
     - 83.7
     - 19.9
     - 85
   * - table 2
     - 98.9
     - 29.4
     - 24.8
     - 83.4
     - 0.73
     - 96.6
     - 12.2
     - 95
   * - table 3
     - 94.2
     - 29.7
     - 29.7
     - 73.3
     - 0.72
     - 94.2
     - 20.6
     - 95

The banks' write slacks in this table come from binning's write data, which
the 1.5 RTL shortens, and at the trial's figures the leads of banks 0 and 1
leave their reads about 45 ps. A table's worst read and write are mostly one
path, binning's read-modify-write from the macro back into itself, which no
lead moves, so the table leads stay near the trial's. The result buffers'
leads are set by write hold alone. Both sides of every SRAM lose the same
104 ps at 0.833 ns, so no lead closes its paths alone, and the logic around
the macros is shortened as well.

The flow reads the leads from ``flow/sram_leads.csv``. A lead is measured as
the clock report measures it: the mean late arrival of the rising edge at the
``clk`` register clock pins, clock gates and SRAMs left out, minus the late
arrival at the SRAM's clock pin.

Each SRAM clock gate stands on the row nearest its macro's clock pin and hangs
behind a branch buffer of its own. The branches of the five macros in the
north half of the die hang on one ``BUFx16f`` trunk and those of the south
half on another. Each trunk taps the root's net where it passes nearest its
group, so the register tree carries no SRAM load and no net takes all ten. A
branch longer than 75 um gets a repeater halfway: at 0.833 ns a ``BUFx4f`` on
the 81 um branch of table 0 gave its gate a 75.6 ps clock slew at SS, over the
75 ps limit, where the 100 um of earlier releases had put no repeater. Three steps set a lead: a
``BUFx2`` pad ahead of the gate adds about 30 ps, the branch buffer's size
(``BUFx4f`` to ``BUFx16f``) moves it by a few ps, and a branch that is still
late on the strongest size taps the root's net itself. The clock step sets
the leads on placement parasitics, the routing step again on the global
routes, and the ECO stage on the extracted layout in each of its rounds, until
each lies within 8 ps of its target (10 ps on the derivative). At sign-off
each lead must lie within 15 ps of its target at SS. A later SRAM clock also
gives its clock gate's enable path the time by which the branch moves.

A smaller branch buffer also gives its loads more slew, and the plan keeps
every clock pin 5 ps under the SDC's 75 ps at SS. No step takes a branch
buffer down a size where its loads would see more than 68 ps of slew at SS,
2 ps under that for what a reroute of the branch moves, and a branch buffer
over 68 ps steps up a size before its lead is set; a lead that then stays
long takes a pad. The ECO repeats its round while a branch is over 68 ps.

Legalising alone left the gates of bank 3, table 3 and result 1 45 to 80 um
from their pins, so the clock step moves each gate to the row point nearest
its pin first. Result 1's pin sits at the north end of its west edge, in a
channel too narrow for rows, so its gate stands 36 um away, and that wire
sets the macro pin's slew.

The ``apb_pclk`` tree is delayed by ``BUFx2`` cells at its port until its
register mean lies within half a buffer of the core mean. In the shift mode
the tester drives both clocks in one phase, so a core tree later than the APB
tree would need hold buffers on every crossing bit. The chain follows the
core mean, so a shorter core tree needs fewer buffers, and every buffer that
goes returns about 1 ps of hold derate to the APB inputs.

Timing margins
~~~~~~~~~~~~~~

Sign-off must find at least +25 ps of setup at SS and +14 ps of hold at FF and
SS, in both modes, after uncertainty. The flow repairs beyond that because
each later stage sees more wire. Setup repair aims at 30 ps after the clock
tree (placement parasitics), at 27 ps on the global routes and at 25.5 ps in
the ECO stage on extracted parasitics. Hold repair aims at 16, 15 and 15.5 ps
at the same stages. The ECO's hold repair can leave endpoints under its margin,
because it puts its cells on a net that also carries the worst setup. Each such
endpoint then gets the edit that brings its hold nearest the margin while
setup through every pin that the edit slows keeps 7 ps at SS: a delay cell of
its own ahead of the pin where its hold path enters the last gate, or ahead of
the endpoint, the last gate one or two flavours slower, and, where none of
those reaches the margin, each of them again with the endpoint's flop in its
other flavours and then in the other sizes of its kind, whose setup and hold
times differ, where the paths from the flop keep their setup and hold. A
delay cell's setup is taken through the driver of its net, whose other loads
its input slows. A flop of another size moves when the round places it again,
which the trial does not see, so it must keep 10 ps more setup. The 7 ps
floor binds on the ``grp_ready`` paths into the output head, which hold both
the worst setup at 0.833 ns and the worst hold at FF.

The ECO times the layout as sign-off does. It reads parasitics that OpenROAD
extracts with the kit's rules and via resistances (``flow/extract.tcl``),
which are sign-off's parasitics, and it times each mode at each corner in a
mode of its own, whose constraints it reads after the parasitics, so that the
port delays count from the register nearest the mean clock arrival at that
corner, the one that sign-off's session of that corner takes
(``read_mode_constraints`` in ``flow/setup.tcl``). The clock, route and ECO
stages all time the corners that way; the clock and route stages choose the
registers on placement parasitics.

The ECO works in rounds, four at most. Each round steps each SRAM lead that is
off, repairs setup to 25.5 ps, gives the slack beyond 28 ps back as leakage
(the first round only) and repairs hold to 15.5 ps, with the delay cells and
flavour steps above for the endpoints left under it. Each round times its
edits on the wires from before its reroute, so another round follows while
setup is under 25.5 ps, hold under 14.5 ps, a lead off or an SRAM branch over
its slew aim, as long as the last round moved one of them. No round moves a
cell of the register tree, so the reference registers that the ECO reads at
its start arrive within a picosecond of those that sign-off takes on the final
layout: on the block the ECO read +10.4 ps of setup at 0.833 ns where sign-off
read +11.6 ps, and the same +15.5 ps of hold at FF. The route stage sets the
``clk`` register spread before the ECO (Clock tree).
After the setup repair of the clock step, the slack beyond
its 30 ps margin goes back as power, so that the higher margins cost no more
area and power than they need. Release 1.0 repaired to 5 ps of setup and 12 ps
of hold and ended at 16.9 and 8.4 ps. At most 25% of instances may be SLVT. Up to release 1.4
repair added none; from release 1.5 every repair step may use SLVT where the
0.833 ns paths need it, and the leakage step takes it back elsewhere.

The ``grp_ready`` paths into ``u_output`` need both targets at once: 25 ps of
setup and 14 ps of hold, 39 ps of the window between the two checks. In
release 1.0 they had 16.0 ps of setup and 12.9 ps of hold at FF, 28.9 ps in
all. Their port delay counts from a reference register, and the part of the
tree that it shares with the capturing flops (the port net, the root and the
second level, 37.9 ps at SS in 1.0) is derated late on one side and early on
the other with no reconvergence credit. The port net alone took 22.1 ps of
it. A short port net and a shorter tree return that time to both checks, so
the window holds both targets without taking hold buffers off these paths.
The hold buffers that hold repair puts on them stay unless hold at FF stays at
14 ps or more without them. The APB inputs gain little from the core
tree, because they are clocked by ``apb_pclk``. Their hold buffers are the
plain fix there, since their 5 ns budget leaves nanoseconds of setup.

In each lane the carry-save adders end in ``FAx1`` cells, the kit's only full
adder, whose sum output is weak: in lane 3 of release 1.0 one sum drove three
loads (4.1 fF) with a 148 ps slew, and that stage took 128 ps of a path with
21.0 ps of slack. The clock step therefore splits every full adder sum with
two or more loads in the fan-in of the E4 rows and of the hit bit: the load
with the least slack stays on the adder and the others move behind a
``BUFx2``.

Full scan uses 8 chains balanced to within one flop. The ``apb_pclk`` flops
sit at the head of one chain, followed by a lockup latch (``DLLx1``). No chain
ends on a synchroniser's first stage. The chains are stitched by location
after the first global placement and ordered again in the clock step, once the
tree stands and before hold repair. A scan input gains as hold what the
launching flop's clock lags its own, and a step between two leaves also loses
the OCV credit of the path below their common buffer. The flops of one clock
leaf therefore follow each other, and each chain passes from leaf to leaf in
falling clock arrival at FF: the next leaf is the nearest one whose mean
arrival lies within 1 ps of the latest leaf left, about the spread of arrivals
within one leaf. The clock step writes the final chain list, which the scan
shift test, the spare check and the floorplan and scan check read.

Speed grades
~~~~~~~~~~~~

The block is built once and sold at two speed grades, one eighth of the two
LPDDR5X rates that the NPU supports. The layout is closed against the faster
grade's constraints and signed off at both, each with its own configuration
and limits.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - sign-off configuration
     - SRAM power at one access a cycle (bank, table, result)
   * - 1.067 GHz
     - 0.937 ns
     - ``signoff/captiva_bq.toml``
     - 4.0, 1.5 and 3.0 mW
   * - 1.2 GHz
     - 0.833 ns
     - ``signoff/captiva_bq_1200.toml``
     - 4.5, 1.6875 and 3.375 mW

Both grades read the same SDC files. ``constraints/captiva_bq_grades.sdc`` is
the one place that holds each grade's period, and ``SPEED_GRADE`` (1067 or
1200) picks it, as a Tcl or environment variable. Each sign-off configuration
sets it for the functional mode, and the flow closes at 1200, its default.
Everything else stays in picoseconds at both grades: uncertainties, margins,
port budgets (the wires and logic outside the block do not get faster with
its clock), hold, the shift mode at 10 ns and the clock tree's bounds. The
1.2 GHz grade's design file, ``designs/captiva_bq_1200.json``, is
``design.json`` with ``clk`` at 0.833 ns, so that its bench runs and its
power are taken at that clock. ``scripts/grade_design.py`` writes it.

The budgets follow from the period, in ps, at SS with 5% OCV:

.. list-table::
   :header-rows: 1

   * - budget
     - 1.067 GHz
     - 1.2 GHz
   * - register to register, after 28 ps uncertainty and 25 ps margin
     - 884
     - 780
   * - SRAM read side after the macro's 240 ps (218 ps and its 10% derate), before the lead
     - 644
     - 540
   * - stream ports inside the block, after 420 ps outside and 28 ps uncertainty
     - 489
     - 385
   * - ``grp_*`` inside the block, after 610 ps outside, 28 ps uncertainty and 25 ps margin
     - 274
     - 170
   * - port registers from the mean clock arrival, 5% of the period
     - 47
     - 41
   * - ``rst_n`` and core scan inputs, half the period
     - 468.5
     - 416.5

``scan_en`` has no margin, because it is held static in each mode (low in
``func``, high in ``shift``) and no mode times it. Its switch between the
modes is not checked.

The ``grp_*`` budget also loses about 12 ps of derate on the launching or
capturing clock path, which the mean-arrival reference does not return, so
the output head keeps its logic beside the pins (see Ports). An SRAM lead only
moves slack between the macro's read and write sides, and both lose the
104 ps by which the period shrinks, so the logic on both sides is made faster
rather than the leads moved (see Memories). Useful skew is not used: the
register spread bound, the SRAM leads, the port register bound and the scan
order by clock arrival leave it about 4 ps.

Power rises with the clock. The slower grade keeps release 1.4's targets on
the same layout (at most 44.1 mW at peak and 4.02 mW in the clock network),
so SLVT cells and larger sizes go only where the 0.833 ns paths need them. The
static drop per rail stays within 3% at 1.25 times each grade's own peak,
2.4% at peak in sign-off.

Resets
~~~~~~

Each reset pin passes a ``bq_synchronizer`` (flops ``stage1_q`` and
``stage2_q``, no reset) in its own domain, and the registers behind it use a
synchronous reset, because ASAP7 scan flops have no asynchronous reset.
Datapath registers and the configuration shadow have no reset, and the clock
must run during reset. What each reset does and its minimum length are in the
interface (Clocks and resets).

Clock gating
~~~~~~~~~~~~

A register costs its clock pin and its share of the leaf buffers in every
cycle, whether it loads or not. Besides the lanes and the SRAMs, six register
groups that idle for long stretches while the block groups therefore have a
``bq_clock_gate`` of their own. Binning and grouping take turns on a tile, so
the binning pipeline stands still during grouping, and the configuration, the
event counters, the output queue and the scoreboard's keys load only on rare
events.

The output head's two entries load as rarely, but they stay on the free clock
with a load enable. A gate sits a level into the tree and its registers hang
two buffer levels below it, so a gated entry launched about 35 ps after the
mean clock arrival at SS, which the ``grp_`` output budget cannot spare at
0.833 ns (see Ports). The 732 entry flops cost about 1.3 uW each at peak at
0.937 ns (the 1.3 census gave 13.04 mW for 9,361 clock pins and their tree),
about 0.5 mW more than the gated spare entry of release 1.4 and 0.9 mW more
than two gated entries.

A gate's enable is the OR of every condition under which a register of its
group can change, and of the core reset (``core_reset``, which the units
call ``reset``). The reset term is needed because the scan flops have
no asynchronous reset, and a register behind a closed gate would keep its
value through a core reset. A register whose own load condition is narrower
than its gate's enable keeps that condition and holds on the gate's other
edges. When you add a register to a gated group, add its load condition to the
gate's enable, or the register misses the edges on which it should change. The
lanes' gates and the SRAM wrappers' gates are older and carry no reset term,
since the lane datapath registers have no reset and the macros need none.

``make gate-proof`` (in ``make checks``) proves by k-induction that each of the
six gates is open in every core reset cycle and has exactly the enable of
the table below, that every gate in the block takes ``scan_en`` as its test
enable, and that each gated unit keeps the register state of a copy whose
registers see every clock edge. Binning without its reset term fails the proof
(``make gate-proof-bad-input``).

The binning gate follows the phase. In CLEAR and GROUPING no point is in
flight, so every gated binning register either holds or would reload a value
that no valid bit marks, and an assertion in ``bq_binning`` checks this in every
bench run. The valid bits, the phase, the sweep counter and the other control
flops of binning stay on the free clock.

Each enable is formed from registers through a few gates, because a gate takes
its clock earlier in the tree than the registers behind it. The gates' test
enable is ``scan_en``, so a shift clocks every flop.

The table gives each gate's flops in the synthesized netlist and the share of
``clk`` edges that it passes in the bench's windows, from the first centroid
taken to the last group sent (``make gate-duty``): 4,553 cycles in the peak run
and 5,396 in the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 16 20 26 16 7 7 8

   * - gate
     - registers
     - enable
     - at a core reset
     - flops
     - peak
     - workload
   * - ``u_binning.u_clock_gate``
     - ``head_point``, ``skid_point``, the ``s1_``, ``s2_`` and ``s3_``
       stages, ``same_addr``, ``m_forward``, ``m_table``, ``m_addr``,
       ``m_slot_data``, ``last_entry``, ``m_slot_hold``, the ``b1_`` data,
       ``last_slot_data``, ``next_index``, ``parity_count``, ``prefix_sum``,
       ``remaining``
     - ``reset | (phase != PHASE_CLEAR & phase != PHASE_GROUPING)``
     - ``next_index``, ``parity_count``, ``prefix_sum`` and ``remaining``
       clear
     - 1,151
     - 0.0%
     - 0.0%
   * - ``u_config.u_counter_clock_gate``
     - ``tiles_done``, ``groups_sent``, ``replays``, ``points_dropped``,
       ``parity_drops``, ``parity_error``
     - ``core_reset | cfg_take | ev_tile_done | ev_group_sent | ev_replay |
       ev_point_dropped | ev_parity_drop``
     - all clear
     - 81
     - 5.6%
     - 9.5%
   * - ``u_config.u_config_clock_gate``
     - ``cfg``, ``cfg_pending``, ``pending``, ``snapshot``
     - ``core_reset | cfg_take | take_load | take_square | snapshot_load``,
       with ``take_load`` = ``take_state == TAKE_IDLE & req_sync``,
       ``take_square`` = ``take_state == TAKE_SQUARE`` and ``snapshot_load``
       = ``~sreq & ~sack_sync & status_ready``
     - ``cfg`` takes its defaults and ``cfg_pending`` clears, while
       ``pending`` and ``snapshot`` hold
     - 326
     - 1.6%
     - 1.6%
   * - ``u_sequencer.u_config_clock_gate``
     - ``cell_size``, ``cell_mask``, ``far_limit``
     - ``reset | cfg_updated``, where ``cfg_updated`` is
       ``core_reset | cfg_take`` one cycle late
     - the copies follow the default configuration
     - 39
     - 0.0%
     - 0.0%
   * - ``u_result.u_clock_gate``
     - ``queue``
     - ``reset | queue_push``
     - holds
     - 896
     - 5.6%
     - 9.5%
   * - ``u_admission.u_scoreboard.u_clock_gate``
     - ``key``, ``slot``
     - ``reset | insert``
     - holds
     - 864
     - 5.6%
     - 9.5%

The six gates hold about a third of the flops. The configuration gate also
opens for the status snapshot, which the core reloads about once every 63
cycles. ``cfg`` therefore keeps its load condition behind it, because a gate of
its own would save less at peak than the gate itself draws.

Leakage recovery
~~~~~~~~~~~~~~~~

Synthesis and timing repair reach for LVT and SLVT cells wherever a path is
short of time, and many of those paths end up with slack to spare once the
layout settles. After each setup repair (placement, the clock step, global
routing and the ECO), ``flow/vt_recover.tcl`` therefore moves cells with slack
beyond that stage's repair margin from LVT to RVT and from SLVT to LVT, same
footprint. It takes the cells with the most slack first, in batches of at most
1,000, and allows a path one move for each 10 ps of its slack beyond the
margin, about what RVT adds to a small cell at SS. After each batch the timer
is updated in every scene of the stage, and the moves near any endpoint that
fell under the margin, or below where it was, are put back.

The step moves only cells that the timer sees on a data path with a finite
setup slack. The clock network, traced from the ``clk`` and ``apb_pclk``
ports through buffers, inverters and gates, the ``apb_pclk`` delay chain, the
spares and their ties, and every ``dont_touch`` cell keep their flavour,
because RVT there would lengthen the insertion, the clock slews and the ratio
of SS to FF delays on which the SRAM leads rest. The stage fails if any of
them changed, and the spare check proves the spares' flavour against
placement.

The margins are those of the stage's repair, with two exceptions. Placement
times ideal clocks and the tree then takes about 42 ps from the worst
endpoints (clock gate enables), so the step keeps 75 ps there. The ECO's own
hold buffers and rerouted nets took 1.7 ps from a margin of 25.5 ps, so it
keeps 28 ps. Each stage writes ``reports/STAGE_leakage.rpt`` with the cells
moved and kept and the leakage by flavour. On the 1.4 layout (flow leakage at
SS, in uW):

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - moved LVT to RVT, SLVT to LVT
     - leakage before
     - leakage after
   * - placement
     - 75
     - 2,644, 87
     - 219.7
     - 200.2
   * - clock step
     - 30
     - 5,375, 76
     - 247.1
     - 205.3
   * - global route
     - 27
     - 5,784, 40
     - 234.1
     - 183.5
   * - ECO
     - 28
     - 467, 12
     - 183.7
     - 179.4

Repair between the stages takes part of each saving back, which is why every
stage runs the step. Sign-off reads 0.208 mW of leakage at SS on this layout,
against 0.291 mW on the same RTL and flow without the step.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

An accepted apply loads the APB-side configuration shadow and raises ``req``
one ``apb_pclk`` cycle later. The core synchronises ``req``, copies the shadow
into its pending register within three cycles, computes ``radius_sq`` with a
sequential shift-add in 13 further cycles, and raises ``ack``. The APB side
synchronises ``ack`` and drops ``req``, and the core drops ``ack`` when it sees
``req`` low. The handshake has four phases, so a reset of either side alone
cannot fake a request.

A core reset leaves the default configuration in force and sets
``need_config`` at once, not at the end of CLEAR. When an apply has been
accepted since the last APB reset (``applied``), the synchronised
``need_config`` makes the APB side raise ``req`` again, and the last applied
values take effect in IDLE.

``APPLY_BUSY`` is ``req | ack_sync | (need_config_sync & applied)``, and a new
apply is refused while it is set. The shadow therefore never changes while
the core may be copying it, and an apply in the same cycle as a resend is
refused.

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
handshake (``sreq``, ``sack``) that repeats continuously, so a status value is
a few cycles old. After a core reset the core waits 63 cycles before it offers
the first new snapshot, because the APB side may still be copying the last one
and acknowledging it.

Ports
-----

Every stream input goes straight into a flop. ``pt_ready``, ``qry_ready``
and ``apb_pready`` leave through a flop and one gate that masks the flop with
the synchronised reset of its domain, so that no transfer completes at an edge
at which that reset already clears the logic behind the port. On the group
output ``grp_valid`` comes straight from a flop, and each ``grp_data`` bit
leaves through a two-input mux whose two data flops and select flop sit
beside its pin. ``grp_ready`` reaches the head's select copies and handshake
flops through a buffer tree and one gate in front of each flop.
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

The east bus is the tight one. At the 1.2 GHz grade 833 - 610 - 28 leaves 195
ps inside the block for each ``grp_`` output and for ``grp_ready``, and
sign-off keeps 25 ps of it as margin, so each path has 170 ps, less the derate
and skew of the clock paths, which the mean-arrival reference does not return
(about 12 ps of derate alone). The output head is built so that neither
direction carries the whole fan-out to 366 bits. ``grp_ready`` reaches 51
flops (the 46 read select copies and five handshake flops) through a buffer
tree and one AO22 in front of each flop, where the skid buffer of release 1.4
fanned it out to 367 head flops. Each ``grp_data`` path is a select or data
flop, the mux and the port buffer, and every flop on it is on the free clock,
because a flop behind a clock gate launches about 35 ps after the mean
arrival. The placement keeps every cell from a ``grp_`` output port back to
its launching flops, every gate from ``grp_ready`` forward to the flops that
it reaches, and the ``grp_*`` port buffers in a band 12 um wide along the east
edge, between the halos of the result buffers, so each mux and its data flops
sit within about 15 um of the pin. The band is a fence, so a cell that it does
not hold is placed outside it: a port buffer left out sits about 15 um west of
its pin. The band holds about 1.3 um2 a pin (479 um2 in all), which
fills about 38% of it along the 106 um between the halos. The
``grp_*`` pins occupy the middle of that edge, with ``grp_ready`` at its
centre, and the farthest pins lie about 50 um from it. That wire lies on the
input side where a select copy sits by its row of pins, and on the output side
where it sits near ``grp_ready``, and the placer shares it between the two.
At 0.937 ns the same paths keep 104 ps more.

The pins stand where release 1.3 has them, so that the NPU's floorplan of the
block does not change between releases. ``flow/pins.csv`` gives each pin's
layer, centre and size. ``scripts/pins_from_def.py`` wrote it from the 1.3
floorplan, whose pins were placed in the regions above, and the floorplan
script places every port from it and stops if a port is missing.

Floorplan
---------

The outline is 1.3 times taller than wide, and the core is sized so that cells
and macros fill 52% of it at the first synthesis. The ten macros take 10,135 um2 (5,618
for the banks, 1,404 for the tables and 3,112 for the result buffers). With
the 6,749 um2 of standard cells that the first synthesis gave at 4 lanes, the
total is 16,884 um2, so the core must hold about 16,884 / 0.52 = 32,470 um2.
Rounded to whole 0.432 um columns and 2.16 um rows, the core is 157.68 x
205.2 um (32,356 um2) inside a 2.16 um margin, and the die is 162.0 x
209.52 um, 1.293 times taller than wide (one more row would give 1.307).
Cells and macros fill 52.2% of the core at synthesis and 55.5% once placed
with taps and scan flops. Before the clock tree, the placed design has
+25.8 ps of worst slack at SS and no negative slack. The outline stays as it
is from release 1.4 on, so later RTL fills more of it: the RTL of release 1.5
fills 54.7% at synthesis and 58.6% once placed, and the floorplan check
allows up to 56% at synthesis and 70% placed.

The layout follows the data flow in five columns from west to east (x in the
die, for the present settings).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x (um)
     - content
   * - 2.2 to 28.9
     - input registers, binning, admission and scoreboard, APB and crossings
       in the north-west
   * - 28.9 to 45.7
     - banks 0 (south) and 2 (north), mirrored so that their pins face east
   * - 45.7 to 98.1
     - lanes of banks 0 and 2 on the west side and of banks 1 and 3 on the
       east side, the sequencer in the middle, tables 0 and 1 at its south end
       and tables 2 and 3 at its north end
   * - 98.1 to 114.8
     - banks 1 (south) and 3 (north), pins facing west
   * - 114.8 to 159.8
     - result buffers in the south-east and north-east corners, pins facing
       west, the collector between them, the output head in a band along the
       east edge

The floorplan script finds each macro by its master and wrapper and places it
by these rules. Each macro's signal pins sit on its west edge, so a macro
mirrored about the y axis (``MY``) faces east and one in ``R0`` faces west.

* The bank columns start 26.7 um and 95.9 um from the core's west edge. In
  each column one bank sits on the south core edge and one against the north
  core edge.
* The table pair is centred 71.7 um from the core's west edge, with 4.32 um
  between the two tables for the clock, tables 0 and 2 facing west and 1
  and 3 facing east. Tables 0 and 1 sit on the south core edge and 2 and 3
  against the north one.
* The result buffers sit against the east core edge, one in each corner.
* Origins are snapped to 0.432 um in x and 2.16 um in y, so that the M4 pins
  sit on tracks and the rows end cleanly. A macro against the north edge is
  snapped down.

For the present settings the script computes these positions.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - instance
     - lower left in the die (um)
     - orientation
     - pins face
   * - ``u_bank0``
     - (28.944, 2.160)
     - MY
     - east
   * - ``u_bank2``
     - (28.944, 123.120)
     - MY
     - east
   * - ``u_bank1``
     - (98.064, 2.160)
     - R0
     - west
   * - ``u_bank3``
     - (98.064, 123.120)
     - R0
     - west
   * - ``u_table0``
     - (63.504, 2.160)
     - R0
     - west
   * - ``u_table1``
     - (76.032, 2.160)
     - MY
     - east
   * - ``u_table2``
     - (63.504, 164.160)
     - R0
     - west
   * - ``u_table3``
     - (76.032, 164.160)
     - MY
     - east
   * - ``u_result0``
     - (126.576, 2.160)
     - R0
     - west
   * - ``u_result1``
     - (126.576, 159.840)
     - R0
     - west

The banks of a column are 36.96 um apart for the wires that cross it, and the
north tables leave a gap of 4.17 um through which the clock enters. Between a
west bank and its table are 17.8 um for the lanes, and 13.7 um between a table
and its east bank. Every macro has a 2.16 um halo, and along its pin edge a
further 4 um strip free of cells, so that the router can reach the pins.

Pins are placed by script per edge, on M4 on the west and east edges and on
M5 on the north edge. ``pt_*`` take the west edge from 12% to 48% of the core
height (y = 26.8 to 100.7 um) and ``qry_*`` from 48% to 84% (y = 100.7 to
174.5 um). ``grp_*`` take the east edge between the result buffers, 102.6 um
from y = 53.1 to 155.7 um, where their 368 pins use about one M4 track in six.
``clk`` enters at x = 73.9 um in the gap between the north tables, with
``rst_n`` beside it. The APB pins sit in the north-west (x = 4.2 to 24.8 um),
and the scan pins beside the north banks and tables.

Spare cells
-----------

A block in chip integration must take a late functional fix in metal alone,
so spare cells are placed in the base layers. A typical late fix of this
design's control logic is a changed compare, an extra enable term, a
qualified flag or one more state bit. One spare group holds what the largest
of these needs, and the groups are spread so that any cell has a whole group
close by.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - use in a fix
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - the two-input terms of a compare, an enable or a flag, in either
       polarity without an inverter
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - a two-way select in one stage, such as the next-state mux of a new
       state bit or an enable with a hold term
   * - ``XOR2x1``, ``XNOR2x1``
     - 2 each
     - two bits of a changed equality or magnitude compare
   * - ``INVx1``, ``INVx3``
     - 2 each
     - polarity, and a stronger drive for a net with several loads
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater for a long net to the fix, in two drives
   * - ``SDFHx1``
     - 2
     - one more state bit and a registered flag. The kit's plain flop has no
       scan twin, so the spare flop is the scan flop that the design uses.
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the tie-offs of the group's own inputs

A group is thus 24 spare cells and two ties, all in LVT, the flavour of the
design's flops. Spare gate inputs are tied through the group's ties (NAND2,
OAI22 and XNOR2 high, the others low) and never to a rail, and outputs are
left unloaded. A spare flop's data, scan enable and scan input are tied low,
and it is in no scan chain. Its clock pin is on ``clk``, because an unclocked
register fails the constraint checks. The tree builder hangs the spare flops
on ``clk`` leaves like any other register, and the clock report's register
mean counts them.

The placement step adds the groups once placement, its repairs and
legalisation are done, before the clock tree. The spread aims at 30 um
(Manhattan) from every other standard cell to the farthest cell of its
nearest group, less 7 um for a group's own spread. It starts from the number
of groups that makes 1.15% of the placed cells (1% with a margin for the cells
that later steps add) and adds groups until the centres reach every cell. The centres come from a
farthest-point cover of the placed cells, each then moved to the middle of
the cells it covers and kept on one of them. Synthesis renames most gates,
so a renamed cell belongs to the unit of the nearest named register through
the netlist, nets of more than 64 pins not followed; that sets each unit's
cell area. Each group then goes to the unit that holds the most cell area
within 12 um of it, among the units with a named cell (one whose instance
name gives its unit) within 23 um of it, the 30 um less a group's spread.
Groups then move between units until each unit's count lies within one of its
share of the standard cell area, each only to a unit with a named cell within
those 23 um. Only named cells decide that reach, because the tree and repair
change the netlist, and ``make check-spares`` attributes the renamed cells of
the routed layout again, which can give them to another unit. Each group's cells take the free sites nearest its
first flop, never within 3 um of the row points beside the SRAM clock pins,
where the clock step puts the SRAM clock gates. They are named
``spare_<unit>_<group>_<cell>`` (``spare_result_2_xor2_1``), placed with a
firm status, and the gates and ties are ``dont_touch``. The flops are not,
since a ``dont_touch`` flop stops the tree builder. No later step may move,
size or remove a spare, and ``make check-spares`` shows on the routed layout
that none did. In a full region a group can spread far from its centre, so
once the planned groups stand the step adds a group beside the cell farthest
from every whole group while that cell lies beyond 30 um, at most six, for
the unit of the named cell nearest to it.

The placement of release 1.2 gave 30 groups, 720 spare cells (1.41% of the
51,205 standard cells placed at that step), and 28.5 um as the worst distance
from a cell to a whole group. That of release 1.4 gave 29 groups, 696 spare
cells (1.36% of 51,218), and 26.3 um on the routed layout. The check judges
each unit's group count against its share of the placed cells, which the
flow balances, because the tree, repair and hold buffers grow the units
unevenly after placement (the sequencer by a sixth in 1.4). The table gives
the shares of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - unit
     - cell area (um2)
     - share
     - groups by share
     - groups
   * - ``admission``
     - 895.8
     - 11.6%
     - 3.49
     - 3
   * - ``apb``
     - 91.7
     - 1.2%
     - 0.36
     - 1
   * - ``binning``
     - 825.3
     - 10.7%
     - 3.22
     - 3
   * - ``collector``
     - 1,723.7
     - 22.4%
     - 6.72
     - 6
   * - ``config``
     - 419.3
     - 5.5%
     - 1.64
     - 2
   * - ``lane0`` to ``lane3``
     - 163.1 to 193.3
     - 2.1 to 2.5%
     - 0.64 to 0.75
     - 1, 1, 0, 1
   * - ``output``
     - 467.9
     - 6.1%
     - 1.82
     - 2
   * - ``result``
     - 1,085.7
     - 14.1%
     - 4.23
     - 5
   * - ``sequencer``
     - 1,476.0
     - 19.2%
     - 5.76
     - 5

The rows between two pin edges that face each other (table 3 and bank 3, and
table 1 and bank 1) left slivers 1.3 um wide, too narrow for a spare flop,
where the placer strung logic 40 um from any place that a group fits. Row
pieces narrower than 3.24 um are now dropped. The 3.47 um channels beside the
result buffers, which the former 4.32 um minimum dropped, now hold rows, so
``u_result1``'s clock gate stands 7.6 um from its pin instead of 36.1 um.
The clock gates of ``u_bank3`` and ``u_table3``, which stood in the sliver,
move to 20.3 and 28.5 um from their pins.

Decaps
------

Decap cells (``DECAPx10`` down to ``DECAPx1``) fill the free sites after the
repair at global route and before the detailed route, so that the router sees
their M1. The kit's decaps have the fillers' class (``CORE SPACER``), and
added after routing their M1 broke spacing to the wires. Each gap takes the
largest decaps that fit, in the flavour of its west neighbour, and fillers
take what is left. The ECO rounds take out the fillers alone, so the decaps
never move, and each round fills its gaps with fillers again.

Two kinds of free sites are kept out of the decaps.

* Hold buffers of the ECO. The ECO of release 1.1 added 1,036 hold buffers
  (``BUFx2`` and ``BUFx4``, at most 7 sites wide) after the detailed route.
  Each unit keeps 1.5 times its share of them in free chunks of 8 sites,
  spread evenly over its gaps.
* Wiring of a metal-only fix. A margin of 1.08 um (20 sites) east and west of
  each spare group and two rows above and below it holds only fillers, whose
  only metal is the rails, so that the router can reach the spare pins on M1
  and M2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - hold buffers of the release 1.1 ECO
     - sites kept
   * - ``admission``
     - 171
     - 2,052
   * - ``apb``
     - 7
     - 84
   * - ``binning``
     - 133
     - 1,596
   * - ``collector``
     - 241
     - 2,892
   * - ``config``
     - 50
     - 600
   * - ``lane0``
     - 26
     - 312
   * - ``lane1``
     - 5
     - 60
   * - ``lane2``
     - 54
     - 648
   * - ``lane3``
     - 21
     - 252
   * - ``output``
     - 112
     - 1,344
   * - ``result``
     - 111
     - 1,332
   * - ``sequencer``
     - 105
     - 1,260

The decaps of the final layout, by the unit of the nearest cell, stand below
beside each unit's share of the peak run's power and the charge that it draws
from the supply each cycle (power times 0.937 ns over 0.63 V, at SS). The
figures come from the record run of release 1.2 (a clean checkout of commit
0a48487), from the flow's decap report and sign-off's power by instance
(``scripts/decap_charge.py``). The decaps take 7,579 um2, 23% of the core,
and fillers the remaining 878 um2 of free sites.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - unit
     - decaps
     - decap area (um2)
     - peak power (mW)
     - charge a cycle (pC)
   * - ``admission``
     - 3,004
     - 465.5
     - 1.61
     - 2.40
   * - ``apb``
     - 2,358
     - 688.7
     - 0.06
     - 0.08
   * - ``binning``
     - 3,281
     - 592.7
     - 1.47
     - 2.18
   * - ``collector``
     - 6,742
     - 1,329.6
     - 3.88
     - 5.77
   * - ``config``
     - 2,364
     - 520.2
     - 0.64
     - 0.95
   * - ``lane0``
     - 1,238
     - 277.2
     - 0.58
     - 0.86
   * - ``lane1``
     - 589
     - 114.9
     - 0.41
     - 0.61
   * - ``lane2``
     - 674
     - 113.4
     - 0.53
     - 0.79
   * - ``lane3``
     - 699
     - 139.1
     - 0.49
     - 0.73
   * - ``output``
     - 2,885
     - 664.2
     - 1.17
     - 1.74
   * - ``result``
     - 4,660
     - 952.9
     - 2.22
     - 3.31
   * - ``sequencer``
     - 7,572
     - 1,720.3
     - 3.13
     - 4.65
   * - SRAM macros, at their specified power
     - 0
     - 0.0
     - 28.00
     - 41.64
   * - total
     - 36,066
     - 7,578.6
     - 44.19
     - 65.72

Sign-off does not analyse dynamic drop, and this project does not either, so
no droop figure is given. The static drop is in the Captiva-BQ grid note.

Compact derivative
------------------

``captiva_bq_compact`` is a second layout of the same design for NPU
floorplans with less room: the same RTL, testbench, ports, modes, port budgets
and sign-off limits, closed and signed off at the 1.067 GHz grade alone
(0.937 ns). Its outline rule is its own specification and leaves the block's
52% rule as it is: the die is at most 29,500 um2 and 1.3 times taller than
wide to within one row. The same scripts build both layouts, each in a build
folder of its own (``make OUTLINE=compact``, in ``build/compact/``), and each
outline's settings stand in ``flow/outline_block.tcl`` and
``flow/outline_compact.tcl``.

Outline
~~~~~~~

Rows, not the core, bound the outline. Macros, their 2.16 um halos, the
6.16 um strips along their pin edges and the slivers between facing pin edges
hold no rows: the block keeps 16,688 um2 of rows in its 32,356 um2 core. The
derivative is synthesized at its own clock, which gives 52,883 cells and
7,363 um2 of cell area (the block's netlist at 0.833 ns: 55,312 cells and
7,553 um2). The core is chosen on the 0.432 um column and 2.16 um row grid:

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - derivative
   * - core (um)
     - 157.68 x 205.2
     - 146.448 x 190.08 (339 columns, 88 rows)
   * - die (um)
     - 162.0 x 209.52
     - 150.768 x 194.4
   * - die area (um2)
     - 33,943
     - 29,309
   * - height over width
     - 1.293
     - 1.289
   * - rows (um2, share of the core)
     - 16,688 (51.6%)
     - 12,261 (44.0%)
   * - row fill at synthesis, taps apart
     - 45.3%
     - 60.1%
   * - cells and macros over the core at synthesis
     - 54.7%
     - 62.9%

One more row would make the die 150.768 x 196.56 um (29,635 um2), over the
rule. The global placement density is set from the fill: the placer sees the
synthesized netlist with taps and scan fill about 70% of the free rows, so the
derivative places at a density of 0.75, where the block's 0.62 sits about 15%
above its own fill.

Each outline's floorplan check holds its own rule (``make check-floorplan``):
the block 50% to 56% of the core at synthesis and at most 70% placed, the
derivative 58% to 64% at synthesis and at most 78% placed, each with its die
area and the 1.3 ratio to within one row.

Floorplan
~~~~~~~~~

The derivative keeps the block's topology. The floorplan script derives the
macro columns from the core, the macro sizes and four widths: the west strip,
the gap from banks 0 and 2 to tables 0 and 2, the gap between the table
columns where the clock enters, and the east side from banks 1 and 3 to the
core's east edge. The gap from tables 1 and 3 to banks 1 and 3 is what
remains, and the script stops if it holds less than two pin strips. About
11.2 um comes off the width: 8.208 um from the west strip and 3.024 um from
the centre column (1.728 um on its west side and 1.296 um on its east side),
while the east side keeps the block's 61.776 um. The west gap keeps 3.79 um
of rows beside its two 6.16 um pin strips, because the clock gates of banks 0
and 2 and tables 0 and 2 sit in them: a first layout that took 5.184 um from
that gap left no rows there, put those gates 20 to 33 um from their macros'
clock pins, and its clock tree missed the slew and spread bounds
(``runs/compact-1.6.rst``). Two stacked banks leave a channel of 21.84 um
between the bank rows, against the block's 36.96 um.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x (um)
     - content
   * - 2.2 to 20.7
     - input registers, binning, admission and scoreboard, APB and crossings
       in the north-west
   * - 20.7 to 37.5
     - banks 0 (south) and 2 (north), mirrored so that their pins face east
   * - 37.5 to 86.8
     - lanes and the sequencer, tables 0 and 2 at 53.6 to 61.9 um facing
       west, tables 1 and 3 at 66.1 to 74.5 um facing east
   * - 86.8 to 103.6
     - banks 1 (south) and 3 (north), pins facing west
   * - 103.6 to 148.6
     - result buffers in the east corners (from 115.3 um), pins facing west,
       the collector between them, the output head in its 12 um band along
       the east edge

.. image:: images/captiva_bq_compact_routed.png
   :width: 600
   :alt: routed layout of the compact derivative

The picture is the derivative's routed layout built after release 1.7, with
the digests that the record run of commit 7b0f37e rebuilt (``make
readme-picture OUTLINE=compact``): the macros named, the cells shaded by
unit, the spare groups as white squares, the output head's registers as red
dots in their band, the SLVT cells as small blue dots, the clock tree in black
and the signal pins on each edge.

The head band runs from 51.1 to 142.6 um between the result buffers' halos,
and the group output keeps 937 - 610 - 28 - 25 = 274 ps inside the block, so
the head of release 1.5 carries over unchanged.

Pins and bumps
~~~~~~~~~~~~~~

The pins keep the block's names, layers, shapes, sides and order.
``scripts/spread_pins.py`` spreads them along the derivative's edges from
``flow/pins.csv``: along the north edge between the die corner, the west
banks, the gap between the north tables and the east banks, so that ``clk``
enters above the gap (64.0 um); along the east edge between the result
buffers' halos, over the head band; along the west edge over the core. Pins
stay on their tracks, at least two tracks apart. The streams lie on the west
edge from 86.3 to 139.2 um, the group interface on the east edge from 52.9 to
142.2 um, and the clocks, reset, APB and scan on the north edge from 3.6 to
86.3 um. The derivative has its own LEF abstract.

The grid keeps every layer, width, pitch and offset of the block. The bumps
sit on the 50 um lattice, centred on the die, VDD and VSS alternating, and
their count comes from the core and the 20 um footprint, floor((core - 20) /
50) + 1 on each axis: three columns and four rows on both outlines, six bumps
a rail. ``scripts/make_bumps.py`` fails unless each rail has six. The bump map
and drop are in the grid note.

SRAM clock leads
~~~~~~~~~~~~~~~~

The leads are derived again for the derivative's macro positions at 0.937 ns
by the formulas of the Clock tree section, from its trial through global
route with the block's leads (``flow/sram_leads_compact.csv``). The result
buffers' leads follow write hold alone, since their reads have about 535 ps
to spare.

.. list-table::
   :header-rows: 1

   * - SRAM
     - L0
     - R0
     - W0
     - H0
     - k
     - L_eq
     - L_min
     - lead
   * - bank 0
     - 24.2
     - 35.8
     - 60.1
     - 25.4
     - 0.55
     - 36.4
     - 14.4
     - 35
   * - bank 1
     - 25.1
     - 40.2
     - 36.5
     - 25.4
     - 0.58
     - 23.2
     - 15.8
     - 25
   * - bank 2
     - 57.0
     - 77.4
     - 42.6
     - 44.1
     - 0.73
     - 39.6
     - 23.8
     - 40
   * - bank 3
     - 68.2
     - 36.3
     - 39.1
     - 48.0
     - 0.70
     - 69.6
     - 28.2
     - 70
   * - result 0
     - 44.6
     - 538.7
     - 41.1
     - 24.2
     - 0.54
     - none
     - 36.8
     - 35
   * - result 1
     - 25.8
     - 535.3
     - 114.7
     - 26.7
     - 1.17
     - none
     - 20.1
     - 20
   * - table 0
     - 55.9
     - 73.9
     - 48.0
     - 35.3
     - 0.47
     - 42.9
     - 23.0
     - 45
   * - table 1
     - 63.7
     - 46.3
     - 28.2
     - 37.2
     - 0.50
     - 54.7
     - 29.6
     - 55
   * - table 2
     - 68.2
     - 48.9
     - 41.1
     - 42.0
     - 0.67
     - 64.3
     - 35.4
     - 65
   * - table 3
     - 73.7
     - 57.1
     - 38.3
     - 51.3
     - 0.69
     - 64.3
     - 28.2
     - 65

Metal-only changes
------------------

A functional change after release is made in metal alone on the released base
layers. The released RTL, testbench, constraints, flow and
``signoff/captiva_bq.toml`` stay as they are, so ``make`` on the release
commit rebuilds the released layout exactly. The change starts from that
rebuilt layout, never from a stored copy, and ``make base-digests`` stops it
unless the routed DEF and database have the digests that the release's record
run gave (``runs/base-1.4.sha256`` for release 1.4). The change's RTL and
testbench edits, its patch list and its own sign-off configuration (with a
``[frozen]`` table against the rebuilt base) live beside the release's files
in the change's commit.

The patch comes from the released netlist and the changed RTL, not from a new
synthesis, which would add cells. Each changed pin is one row of a patch list
(instance, master, pin, old net, new net, reason). A spare NOR2 or NAND2 may
be stood in for by an AOI22 or OAI22 with its inputs paired or its second pair
held, and an inverter by an XOR2 or XNOR2 with one input held. The router then
rewires the listed pins, takes the wires off every net whose pins changed, and
keeps the wires of every other net as special wiring, with a halo round every
clock wire. No cell is added, removed, moved, resized or refilled, and no
repair runs.

The project's own checks of such a change are generic and stay in the
Makefile, each failing on its bad input in ``make signoff``:

* ``make base-digests`` holds the rebuilt base to the release's digests.
* ``make compare-gds GDS_BASE=...`` compares the masks layer by layer. Any
  change below M1 fails, and so does a change outside ``GDS_ALLOWED_LAYERS``.
* ``make clock-pins-compare CLOCK_PINS_BASE=...`` holds every clock pin's
  arrival and slew at each corner and mode to the base within 0.5 ps, on the
  kit's extraction of both layouts.
* ``make check-spares SPARES_PATCH=... SPARES_BASE_DEF=...`` holds each
  listed pin's old net to the base, every unlisted spare pin to its net there,
  and every listed pin to its new net.
* ``make views-against-release RELEASE_HANDOFF_DIR=...`` compares the LEF
  abstract and each corner's Liberty arcs with the release's views.

Release 1.3 was made this way on the layers of 1.2 and builds from its own
commit (24f3dfc). Release 1.4 carries the same counter behaviour in the RTL.

Release 1.3: the drop counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made ``POINTS_DROPPED`` and ``PARITY_DROPS`` clear when a
configuration takes effect and stop at 0xFFFF (review row I1). In the released
netlist each counter bit's next state is the AND of the negated core reset
with the sum bit of a ripple carry chain, which starts from the event register
and passes 15 gates. The patch does three things for each counter:

* The clear. One NAND2 of the negated core reset and the negated
  configuration take gives the clear, which takes the place of the reset at
  the two bits of each counter whose gate reads the reset itself. An INVx3 for
  each counter drives the negated clear into the other 19 reset pins, in place
  of the negated reset.
* The stop at all ones. A tree of NOR2 and NAND2 finds the low nine bits all
  one (depth 4) and the high seven bits all one (depth 3), from the registers'
  outputs and their existing inverters. An OAI22 of the two halves and the
  event gives the negated event unless every bit is one, and an inverter the
  event. The start of the carry chain takes these in place of the event.
* A fast carry. Waiting for the tree at the start of the chain missed setup at
  SS by 177 ps. The nets that carry the carry into bit 9, in either polarity,
  therefore give their loads above the low bits to a carry of their own: the
  event with the low nine bits all one and the high seven not all one, two
  gates after the trees. Only the low bits wait for the gated event.

This takes 48 spares: 37 two-input gates and 11 inverters. The four groups
within 40 um of the counters (``spare_config_1``, ``spare_config_0``,
``spare_apb_0`` and ``spare_admission_0``) hold 48 two-input gates and 32
inverters, so the patch was counted against them before routing, and the
spares are then chosen by least total distance to where each gate is needed.

The patch changes 212 pins (158 on spares, 54 on cells of 1.2) and routes
the nets whose pins change: its 48 new nets, and 50 existing nets that gain or
lose a pin. These are 43 signal nets (the counters' register outputs and the
inverters after them, the events, the carries into bit 9, the core reset's
buffered copies ``net1054``, ``net1609`` and ``net1612``, and the negated take)
and 7 tie nets of the four spare groups, whose inputs the patch takes over. In release 1.2 the core reset's copy
``net1054`` and the negated take cross the north-west quarter on M6, and a
route that kept them lower would remove their M6 shapes. The patch therefore
routes on M2 to M6 (M1 only inside the cells' pin access), and M7, the grid's
M8 and M9 and the vias V6, V7 and V8 are held by the ``[frozen]`` table. The
router keeps to M2 and M3 near the pins, but M2 and M3 round the counters are
full of held wires, so the longer runs to the ``spare_apb_0`` and
``spare_config_0`` groups go on M4 and M5: of 1.72 mm of new wire, 0.13 mm is
on M2, 0.45 mm on M3, 0.24 mm on M4, 0.82 mm on M5 and 0.08 mm on M6.

Power grid and bumps
--------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 follow-pin rails, M5 and M7 vertical and M6 horizontal straps, and an M8
and M9 mesh. The macros' M4 supply stripes join M5 straps over them.

Supply enters from the package's core bumps, VDD and VSS alternating on a
50 um lattice centred on the die. The die holds three columns and four rows of
it, so each rail has six bumps, with VDD in the south-west corner. Bumps of
one rail are 70.7 um apart on the diagonal and 100 um apart along a row or
column. Inside the lattice the farthest points from a rail's bumps are the
bumps of the other rail, 50 um away, and the farthest points of the core are
its corners, about 83 um from the nearest bump of one rail. The bump map is a
committed table of rail and centre for each bump, generated together with the
sign-off source points from the flow settings.

The drop budget, the straps, the bump map and the measured drop are in the
Captiva-BQ grid note. The grid is never thinned to close timing. This section
derives what does not fit that note.

Peak draw
~~~~~~~~~

The requirements define peak draw as grouping on a dense tile with the radius
at a full cell, where no query ends early and every lane and bank works each
cycle. The testbench's peak run (``+test=peak``) comes as close to that as the
design allows, and sign-off's power and drop checks take their activity from
it, on the final netlist at SS, over its window from the first centroid
accepted (``peak_start_ns``) to the last group sent (``peak_end_ns``).

The run loads the dense tile of 2,048 points, two in every cell, with
``RADIUS`` equal to ``CELL_SIZE``, ``GROUP_SIZE`` 32 and ``grp_ready`` held
high. Its 256 distinct centroids each lie within one unit of the centre of an
inner cell (x and y from 1 to 14, z 1 or 2), so all 27 neighbours exist and the
box test keeps every one of them. Every query therefore walks 27 cells and
reads 54 slots, and none reaches 32 hits, which the bench checks in the
reference model before it starts. No query ends early, and the walk is the
longest that the design has. The sustained workload, by contrast, has
centroids anywhere in the grid, whose walks skip cells at the faces and beyond
the radius.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (seed 1, ``LANES`` = 4)
     - ``+test=peak``
     - ``+test=workload``
   * - window
     - 5,636.5 to 9,902.7 ns, 4,553 cycles
     - 5,615.0 to 10,671.0 ns, 5,396 cycles
   * - lane slots, bank words
     - 13,824, 6,912
     - about 15 words a query
   * - lane duty
     - 75.9%
     - 72.3%
   * - bank duty, in words
     - 38.0%
     - 36.1%

Three things keep the lanes and banks from full duty in the peak run.

* With 4 lanes a bank serves one slot a cycle, and a cell's word holds two
  points, so a bank can pass at most one word every two cycles. Bank duty in
  words cannot exceed 50%, and counted in beats it equals the lane duty.
* The 27 cells around a centroid are not spread evenly over the banks. With
  the run's order of centroid parities, banks 0 and 3 each carry 3,840 of the
  13,824 slots and banks 1 and 2 each 3,072, so the busiest bank alone bounds
  the window at 3,840 cycles (90% lane duty). Taking the four parities in
  turn gave 4,781 cycles (72.3%).
* The walk order is fixed, so contexts that want the same bank wait. In the
  throughput model's run of the same scenario (4,522 cycles, 76.4% lane duty),
  contexts wait for a bank that another context holds in 54% of their cycles,
  are held by their two open cells in 7%, and have no request while a query
  starts or ends in 8%. Filling and draining the pipeline takes about 20 of
  the window's cycles.

Drop at 1.25 times peak
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds each rail to 2.4% on the peak run's power, which is 3% at 1.25
times that power, because static drop is linear in current. Peak draw as the
requirements define it has every lane and bank busy each cycle, which the
peak run does not reach, so ``make ir-full-duty`` fills in what still idles
before it takes the factor. It scales the power of every lane cell by
100/75.9 and that of the bank wrappers' cells by 100/38.0, the duties that the
peak run prints, leaves every other cell at its power in the run, and keeps the
SRAM macros at their specified power, which is already the power at one
access per cycle. At 4 lanes a bank word takes two beats, so scaling the bank
wrappers by the word duty overstates them, on the safe side (design review,
R9).

The sign-off drop map is therefore scaled, not solved again. The drop at each node is split into the part drawn by lane and
bank cells within one bump pitch (50 um) of it and the rest, in the ratio of
their power, because the nearest bumps feed the node, and only the first part
is scaled. A scale of the whole block by one factor would overstate the
drop, because the SRAMs draw most of the power at any duty. The script writes
one map per rail, with the worst node ringed, and fails when either rail is
over 3%.

M9 straps
~~~~~~~~~

M9 straps may be at most 2 um wide, so a bump cannot land on one pad. Next to
a wire 1 um or wider the spacing rule needs 1.0 um, so 2 um straps do not fit
a 2.5 um rail pitch, and 1.5 um is the widest that does. The M9 pitch of
5.0 um divides the 50 um bump pitch, and the straps are lined up with the bump
map, so every bump footprint holds the same four straps of its own rail.

First estimate
~~~~~~~~~~~~~~

A first estimate was run on the placed grid with 8 lanes, before any bench
activity existed (``make grid-estimate``). Every net toggled at an activity of
0.2, and the SRAMs drew their specified power, 49.4 mW in all. The platform
gives M8 and M9 no resistance, so the estimate gave them that of M7. It found
1.20% (7.6 mV) on VDD and 1.13% (7.1 mV) on VSS, against 2.4%, and the grid
was kept.
