Captiva-BQ interface
====================

Captiva-BQ bins a tile of lidar points into a grid of cubic cells and then
answers each query centroid with the indices of up to 32 tile points that lie
within a radius of it. Points and centroids enter on two valid/ready streams,
groups leave on a third, and software sets the grid, the radius and the tile
sizes over APB. This document gives what you see at the ports and registers,
in enough detail to write a testbench and a reference model from it. The
internals are in the Captiva-BQ specification.

Ports
-----

Every stream port is sampled or driven at the rising edge of ``clk``, and every
APB port at the rising edge of ``apb_pclk``. Coordinates are signed two's
complement.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - bits
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.067 GHz (0.937 ns)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asynchronous to ``clk`` at the pin
   * - ``pt_valid``
     - in
     - 1
     - ``clk``
     - point offered
   * - ``pt_ready``
     - out
     - 1
     - ``clk``
     - point accepted when ``pt_valid`` is also high
   * - ``pt_data``
     - in
     - 48
     - ``clk``
     - point ``{z, y, x}``, 16 bits each, ``x`` in bits [15:0]
   * - ``qry_valid``
     - in
     - 1
     - ``clk``
     - centroid offered
   * - ``qry_ready``
     - out
     - 1
     - ``clk``
     - centroid accepted when ``qry_valid`` is also high
   * - ``qry_data``
     - in
     - 56
     - ``clk``
     - centroid ``{tag[7:0], z, y, x}``, ``x`` in bits [15:0]
   * - ``grp_valid``
     - out
     - 1
     - ``clk``
     - group offered
   * - ``grp_ready``
     - in
     - 1
     - ``clk``
     - group taken when ``grp_valid`` is also high
   * - ``grp_data``
     - out
     - 366
     - ``clk``
     - group ``{tag[7:0], count[5:0], index[31], ..., index[0]}``
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - ``apb_pclk``
     - APB reset, active low, asynchronous to ``apb_pclk`` at the pin. An
       apply that completes at the second or third ``apb_pclk`` edge after the
       fall can be lost, although it ends without ``PSLVERR``.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - transfer refused, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, not specified while ``scan_en`` is low

In ``grp_data``, the tag is in bits [365:358], the count in bits [357:352],
and ``index[i]`` in bits [11*i+10 : 11*i].

A stream transfer takes place at every rising edge of ``clk`` at which valid
and ready are both high. ``pt_ready`` and ``qry_ready`` each leave through a
flop and one gate, which masks the flop with the synchronised core reset, so
they do not depend on ``pt_valid`` or ``qry_valid`` in the same cycle. A source may raise or drop valid in any cycle. Once ``grp_valid`` is
high, it stays high and ``grp_data`` stays unchanged until the group is taken,
except across a core reset.

While centroids can be admitted, the block accepts one every other cycle,
and two back to back when its waiting register is empty. Groups leave at most
one every other cycle while ``grp_ready`` stays high. After a cycle in which
``grp_valid`` is high and ``grp_ready`` low, the next two groups can leave in
consecutive cycles.

Tiles
-----

The block works on one tile at a time. For each tile you send:

1. ``TILE_POINTS`` points on ``pt_*`` (the count pass),
2. the same ``TILE_POINTS`` points again, in the same order (the scatter pass),
3. ``TILE_QUERIES`` centroids on ``qry_*``.

The next tile then follows. The point source and the centroid source may
offer early. The block holds ready low until the phase takes them. You must
send exactly ``TILE_POINTS`` points in each pass, because the block waits for
them.

The binning logic steps through the phases that ``STATUS.PHASE`` shows:
CLEAR (256 cycles, after a core reset and at every tile end), IDLE, COUNT,
PREFIX, SCATTER and GROUPING, then CLEAR again.

``pt_ready`` is high only in IDLE, COUNT and SCATTER, with ``ENABLE`` set in
the configuration in force, and when the pipeline can take a point. It also
drops in COUNT and SCATTER when the table pipeline must stall for a
read-modify-write. The pipeline stalls for one cycle when a kept point follows
a kept point of another cell of the same parity, and in SCATTER when a kept
point follows one of its own cell and starts a new bank word. With
``pt_valid`` held high a pass of N points therefore takes at most 2 N cycles
(4,087 cycles for 2,048 points in four runs of 512, each run in one parity and
each point in another cell than the one ahead). Points that alternate
parities pass at one a cycle. In IDLE it is high only when every centroid of the
previous tile has its group written to its result slot and no applied
configuration is waiting to take effect.

``qry_ready`` is high only in GROUPING, before ``TILE_QUERIES`` centroids of
the tile have been accepted, with ``ENABLE`` set, and when a centroid can be
admitted. Admission stalls for want of a free query context, a free result
slot or a place in the 64-entry output queue.

The tile ends, CLEAR of the next tile starts and ``TILES_DONE`` counts up once
``TILE_QUERIES`` centroids have been accepted and every one of them has read
all the tile data that it needs. Groups of the ended tile can still be in
flight and are sent after it ends.

Binning
-------

A point's index is its position in its pass, from 0 to ``TILE_POINTS`` - 1.
Every point uses up an index, also one that is dropped.

The cell of a coordinate on one axis is ``(c - origin) >>> CELL_SHIFT``,
computed signed on 17 bits with an arithmetic shift. A cell lies in the grid
when 0 <= x < 16, 0 <= y < 16 and 0 <= z < 4. The parity of a cell is
``{y[0], x[0]}`` of its cell coordinates.

A point is dropped, in both passes alike, when its cell lies outside the grid,
or when it comes after the 512th point of its parity within the pass. Only
points whose cell lies in the grid count toward the 512. A tile whose parity
holds more than 512 points therefore behaves as if the points past the 512th
of that parity were absent, and their indices stay unused. Drops in the
scatter pass are counted in ``POINTS_DROPPED`` and ``PARITY_DROPS``, and a
parity drop in the scatter pass sets ``ERROR.PARITY_OVERFLOW``.

Groups
------

A kept point is a hit for a centroid when
``dx*dx + dy*dy + dz*dz <= RADIUS*RADIUS``, with ``dx = p.x - c.x`` computed
on 17 bits, and likewise for y and z.

The centroid's cell is found in the same way as a point's. The block walks
the 27 cells around it, each offset given as (dz, dy, dx), in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - class
     - offsets in walk order
   * - own cell
     - (0,0,0)
   * - faces
     - (-1,0,0) (0,-1,0) (0,0,-1) (0,0,+1) (0,+1,0) (+1,0,0)
   * - edges
     - (-1,-1,0) (-1,0,-1) (-1,0,+1) (-1,+1,0) (0,-1,-1) (0,-1,+1)
       (0,+1,-1) (0,+1,+1) (+1,-1,0) (+1,0,-1) (+1,0,+1) (+1,+1,0)
   * - corners
     - (-1,-1,-1) (-1,-1,+1) (-1,+1,-1) (-1,+1,+1) (+1,-1,-1) (+1,-1,+1)
       (+1,+1,-1) (+1,+1,+1)

The centroid's own cell may lie outside the grid, and its neighbours inside
the grid are still walked. Within a cell the points are taken in index order.
Because ``RADIUS`` never exceeds the cell size, every hit lies in one of the
27 cells, and the cells that the block skips (outside, empty or out of reach)
never change the result.

The group of a centroid is the first ``GROUP_SIZE`` hits in walk order, so
``count`` is the smaller of the number of hits and ``GROUP_SIZE``. Positions
``count`` to 31 repeat ``index[0]``, and all 32 positions are zero when
``count`` is 0. The group depends only on the centroid, the tile and the
configuration, so a reference model computes every centroid afresh and needs
no scoreboard.

Groups leave in the order in which their centroids were accepted, replays
included. Tags need not be unique. A centroid whose 48 coordinate bits equal
those of a recent one in the same tile and configuration can be answered from
the 16-entry scoreboard and counted in ``REPLAYS``. Its group is the same,
sent under its own tag.

APB
---

The APB port follows AMBA 3 APB. Each transfer has one wait state.
``apb_pready`` comes from a register, masked with the synchronised APB
reset, and rises in the cycle after the one in which ``apb_psel`` and
``apb_penable`` are both high, and stays high for one cycle. ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle.
Registers are 32 bits wide at word offsets. ``apb_paddr[5:2]`` selects the
register and ``apb_paddr[1:0]`` is ignored, so an unaligned address up to
0x03C reaches the register of its word. Every address above 0x03C (0x03D to
0x03F included) gets ``PSLVERR``, reads 0 and writes nothing.
``apb_prdata[31:16]`` is always 0, and ``apb_prdata`` is 0 in a write.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 7 61

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``. [1] ``APPLY``, write 1 to apply, reads 0.
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - [0] ``APPLY_BUSY``, a configuration on its way to the core (see
       Applying a configuration).
       [1] ``ENABLED``, ``ENABLE`` of the configuration in force.
       [4:2] ``PHASE``: 0 CLEAR, 1 IDLE, 2 COUNT, 3 PREFIX, 4 SCATTER,
       5 GROUPING.
   * - 0x08
     - ``ORIGIN_X``
     - RW
     - 0
     - [15:0] signed
   * - 0x0C
     - ``ORIGIN_Y``
     - RW
     - 0
     - [15:0] signed
   * - 0x10
     - ``ORIGIN_Z``
     - RW
     - 0
     - [15:0] signed
   * - 0x14
     - ``CELL_SHIFT``
     - RW
     - 4
     - [3:0], 0 to 12, cell size ``1 << CELL_SHIFT``
   * - 0x18
     - ``RADIUS``
     - RW
     - 16
     - [12:0], at most ``1 << CELL_SHIFT``
   * - 0x1C
     - ``GROUP_SIZE``
     - RW
     - 32
     - [5:0], 1 to 32
   * - 0x20
     - ``TILE_POINTS``
     - RW
     - 2048
     - [11:0], 1 to 2048
   * - 0x24
     - ``TILE_QUERIES``
     - RW
     - 512
     - [9:0], 1 to 512
   * - 0x28
     - ``ERROR``
     - RO
     - 0
     - [0] ``PARITY_OVERFLOW``, a point was dropped for parity overflow in a
       scatter pass since the configuration in force took effect
   * - 0x2C
     - ``POINTS_DROPPED``
     - RO
     - 0
     - [15:0] points outside the grid in scatter passes since the
       configuration in force took effect, stopping at 0xFFFF
   * - 0x30
     - ``PARITY_DROPS``
     - RO
     - 0
     - [15:0] points dropped for parity overflow in scatter passes since the
       configuration in force took effect, stopping at 0xFFFF
   * - 0x34
     - ``GROUPS_SENT``
     - RO
     - 0
     - [15:0] groups taken on ``grp_*``
   * - 0x38
     - ``REPLAYS``
     - RO
     - 0
     - [15:0] centroids answered from the scoreboard
   * - 0x3C
     - ``TILES_DONE``
     - RO
     - 0
     - [15:0] tiles ended

Bits outside the fields read 0 and are ignored on write. A field keeps the
low bits of the written value, and values outside the stated range are stored
and read back as written. They are refused only at apply. Writes to RO
registers are ignored without error.

``POINTS_DROPPED`` and ``PARITY_DROPS`` count the drops since the
configuration in force took effect, or since a core reset, and stop at
0xFFFF. A drop that finds a counter at 0xFFFF leaves it there, so 0xFFFF means
65,535 drops or more. ``GROUPS_SENT``, ``REPLAYS`` and ``TILES_DONE`` wrap at
16 bits and clear only at a core reset, so you read them as differences. In
release 1.2 the two drop counters also wrapped at 16 bits and cleared only at a
core reset.

Applying a configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Writes to the RW registers change only the staging values. The configuration
in force changes when you write ``CTRL`` with ``APPLY`` = 1. That write copies
the staging values, including the ``ENABLE`` bit of the same write, to the
core. The core copies them within three ``clk`` cycles of seeing the request,
takes 13 more cycles to square the radius, and then acknowledges.
``APPLY_BUSY`` is high from the apply until that acknowledge has been seen
and withdrawn. It is also high while a core that has been reset asks for its
configuration again, if an apply has been accepted since the last APB reset
(see Clocks and resets). The apply is refused with ``PSLVERR`` when:

* ``APPLY_BUSY`` is set,
* ``CELL_SHIFT`` > 12,
* ``RADIUS`` > ``1 << CELL_SHIFT``,
* ``GROUP_SIZE`` is outside 1 to 32,
* ``TILE_POINTS`` is outside 1 to 2048,
* ``TILE_QUERIES`` is outside 1 to 512.

A refused apply changes nothing beyond the ``CTRL.ENABLE`` staging bit, which
takes the written value in any case. The configuration in force stays. The
check uses the staging values at the time of the apply, whatever the order in
which they were written.

An acknowledged configuration waits in the core and takes effect in IDLE,
once every centroid of the previous tile has its group written to its result
slot and before the first point of the next tile is accepted. A configuration
still waiting when the next apply reaches the core is replaced by it and never
takes effect. Taking effect
clears ``ERROR``, ``POINTS_DROPPED`` and ``PARITY_DROPS`` and flushes the
scoreboard. The clear wins over a drop in the same cycle. If you apply the
configuration at each frame boundary, the two drop counters therefore give the
drops of each frame. You must see ``APPLY_BUSY`` return
to 0 before you start the DMA of the tile that is to use the new values. A
configuration with ``ENABLE`` clear takes effect in the same way and then
holds ``pt_ready`` and ``qry_ready`` low, while groups already admitted are
still sent.

Status snapshot
~~~~~~~~~~~~~~~

``ERROR``, the five counters and ``STATUS`` bits 1 to 4 are a snapshot that
the core sends across continuously, so a value that you read is a few cycles
old. One round of the snapshot handshake passes four synchronisers, each
adding up to three cycles of its own clock, so it lasts about 6 ``apb_pclk``
and 6 ``clk`` cycles. The core loads every field of the snapshot in one
``clk`` cycle, as it raises its request, and holds it until the acknowledge
has come back. The APB side copies it only once the request has passed its
synchroniser. A value that you read therefore reflects the core as it was at
least 3 and at most 16 ``apb_pclk`` cycles before the edge that completes the
transfer, and every field of one snapshot comes from the same ``clk`` cycle.
The first snapshot after an APB reset is the exception (see Clocks and
resets).
``APPLY_BUSY`` is live.

After a core reset the core waits 63 ``clk`` cycles before it sends the first
new snapshot. Until that snapshot arrives, reads return the values from
before the reset.

Where requests meet
-------------------

The table gives the outcome, or states that the order is free, wherever two
requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Two query contexts want one coordinate bank or one cell table in the
       same cycle
     - One is served and the other retries. Only timing changes. Every group
       equals the reference model's, and the output order stays the order of
       acceptance.
   * - A repeated centroid and its original
     - The repeat's group is sent after the original's, with the same content
       and its own tag. A repeat that arrives before its original's group has
       been sent may be computed again or replayed, and only ``REPLAYS``
       differs. A repeat is certain to be replayed when its original's group
       has been sent before the repeat arrives, in the same tile and
       configuration, and fewer than 16 centroids have been computed (not
       replayed) since the original. Any other repeat in the same tile and
       configuration may be replayed or computed, and only ``REPLAYS``
       differs.
   * - An apply and the start of a tile
     - A configuration acknowledged before the first point of a tile is
       accepted governs that whole tile. If you start the DMA while
       ``APPLY_BUSY`` is high, the tile uses either the old or the new
       configuration throughout, and which one is free. A tile never mixes the
       two.
   * - A new configuration and groups of the old tile still in the pipeline
     - Every group of a centroid accepted under the old configuration is
       computed with the old values (radius, group size, grid), also when it
       is sent after the new configuration took effect.
   * - A new tile and centroids of the old tile in flight
     - The old tile's data are kept until every accepted centroid has read
       all of it, and the next tile's points are accepted only once every old
       group is written to its result slot. Old groups are sent before any
       group of the new tile. The scoreboard is flushed at the tile end, so a
       centroid of the new tile is never answered with a group of the old
       one.
   * - Centroids beyond ``TILE_QUERIES``
     - ``qry_ready`` stays low until GROUPING of the next tile.
   * - ``pt_ready`` low
     - The point source holds. No point is lost or repeated.
   * - ``qry_ready`` low
     - The centroid source holds. The output queue holds 64 groups, so
       ``grp_ready`` held low eventually holds ``qry_ready`` low.
   * - ``grp_ready`` low for any number of cycles, in any pattern
     - ``grp_valid`` and ``grp_data`` hold. Every group is sent exactly once,
       in order. While the output is blocked, admission goes on until exactly
       68 accepted centroids wait to be sent: 2 groups in the output
       head, 64 entries in the output queue, and 2 centroids in the input
       and waiting registers. A tile still ends if its centroids, with the
       groups still waiting from earlier tiles, fit in the 66 places of the
       output head and queue. Otherwise it ends once the output moves. Once
       the tile has ended, the next tile's points are accepted.
   * - An apply while ``APPLY_BUSY`` is high, also during the automatic
       resend after a core reset, and in the same cycle as that resend starts
     - Refused with ``PSLVERR``. Read ``APPLY_BUSY`` before you apply.
   * - Both resets falling together within 0 to 3 ``apb_pclk`` cycles after
       an accepted apply
     - The request of that apply may already be on its way and can still be
       taken. The core then starts either disabled or with the applied
       configuration, and which one is free.

Clocks and resets
-----------------

``clk`` and ``apb_pclk`` are asynchronous to each other. Both must run while
their resets are asserted. Each reset pin passes a two-flop synchroniser in its
own clock domain, and the registers behind it then clear synchronously. An
assertion or a release of a reset pin therefore takes effect at the second or
third rising edge of its clock, and the logic is in reset from then until the
release takes effect.

No port accepts a transfer while the logic behind it is in reset. The
synchronised reset masks ``pt_ready``, ``qry_ready`` and ``apb_pready`` from
the edge at which it takes effect, so they are low after the third edge of
their clock that follows the fall of the reset pin. ``grp_valid`` is low after
the fourth ``clk`` edge that follows the fall of ``rst_n``. A transfer at one
of the earlier edges is a normal transfer, although a point or centroid taken
then is discarded by the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every point, centroid and group inside the core is discarded. No
       group of a centroid accepted before the reset is sent after it, and
       the tile in progress is abandoned. The core's counters and ``ERROR``
       clear, and reads show them cleared once the next snapshot arrives.
       The core restarts in CLEAR with the default configuration (``ENABLE``
       clear) in force, and asks for its configuration at once, not at the
       end of CLEAR. If an apply has been accepted since the last APB reset,
       the APB side resends the last applied configuration, which then takes
       effect in IDLE, and ``APPLY_BUSY`` is high while it is resent.
       Otherwise ``pt_ready`` stays low until you apply. The APB registers
       keep their values, and an apply in progress completes and takes effect.
       The point source must restart with the count pass of a tile.
   * - ``apb_presetn`` alone
     - The RW registers return to their reset values and the snapshot
       registers read 0 until the next snapshot arrives. The first snapshot
       after the release can be the last one that the core loaded before the
       reset fell, which reflects the core up to 16 ``apb_pclk`` cycles
       before the fall. The core keeps its
       configuration, its pending configuration and its traffic. An apply
       whose request was raised before the reset takes effect either in full
       or not at all. ``APPLY_BUSY`` can read 1 for a few cycles after the
       reset while the core drops its acknowledge. A later core reset then
       leaves the core disabled until you apply again.
   * - both
     - As at power-up. The core is disabled until you apply, except when
       both resets closely follow an accepted apply (see Where requests
       meet).

An APB transfer that is under way or starts while the APB logic is in reset
waits, and completes with its normal wait state after the release takes
effect. A write completed that way lands in the reset registers. After a core
reset, the first point is accepted no sooner than 256 cycles later, at the end
of CLEAR.

Hold ``rst_n`` low for at least 8 ``clk`` cycles (7.5 ns at 1.067 GHz, 6.7 ns
at 1.2 GHz) and
``apb_presetn`` low for at least 4 ``apb_pclk`` cycles (40 ns). A pulse of two
cycles holds the synchronised reset asserted for at least one cycle, whatever
the phase of the pin against the clock. That is enough to clear the domain,
because every control and valid flop clears at one edge of it, datapath flops
need no reset, and the cell tables are cleared afterwards in CLEAR. The
specified lengths leave a margin over those two cycles. Neither length has to
cover the other clock domain, because every handshake between the domains
(configuration request, configuration resend and status snapshot) restarts
correctly from a reset of either side alone. A core reset of 8 ``clk`` cycles is
therefore sufficient even though it is shorter than one ``apb_pclk``
cycle.

When both resets are asserted together, as at power-up, hold ``rst_n`` low
until at least 5 ``apb_pclk`` cycles (50 ns) after ``apb_presetn`` fell. The
APB side's request flop and the configuration shadow start in an unknown state
at power-up, and the request is cleared only when the APB reset has taken
effect, up to three ``apb_pclk`` cycles after the pin falls. A core that left
reset earlier could see that unknown request and copy an unknown shadow. A
four-state simulation of the netlist shows exactly this when ``rst_n`` is
released after 8 ``clk`` cycles while ``apb_presetn`` is still being
synchronised.

Throughput
----------

The sustained workload is 512 centroids on a full tile of 2,048 points spread
over the whole grid, with the radius at a full cell and ``grp_ready`` held
high. It must complete, from the first centroid accepted to the last group
sent, in at most 5,120 ``clk`` cycles (10 per group) with 8 distance lanes, or
9,216 cycles (18 per group) with 4. The block is built with 4 lanes.
