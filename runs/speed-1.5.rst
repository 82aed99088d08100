The 1.2 GHz speed grade
=======================

Release 1.5 closes the block at 0.833 ns on new base layers and signs the one
layout off at both grades. This record keeps the trial at 0.833 ns on the 1.4
RTL, the RTL changes that the trial's paths asked for, each with its report,
and the attempts that followed. Slacks are at SS in the functional mode, with
the sign-off constraints at the 1.2 GHz grade (``SPEED_GRADE=1200``), and the
shortfall of a class is what it lacks of the 25 ps setup margin.

The 1.4 layout at 0.833 ns
--------------------------

The routed 1.4 layout (the release run's netlist and sign-off's SS parasitics,
``rel14-build`` of the release run, timed by ``make closure-report-func-SS``)
keeps +33.6 ps of setup at 0.937 ns and -70.4 ps at 0.833 ns, a difference of
exactly the 104 ps by which the period shrinks. Its worst path is
``grp_ready`` into the head load enable of ``u_output`` at both periods. Its
Fmax at SS, the shortest period at which that path meets the 28 ps
uncertainty with no margin, is 903.4 ps (1.107 GHz).

The trial
---------

The trial built the unchanged 1.4 RTL at 0.833 ns from synthesis through
global route in a build folder of its own (``trial15``, at commit c6d284b
with the spare groups' 7 um spread of 1b6bcd1). The levers were those that
need no RTL change. Synthesis and every repair step could use SLVT cells,
which the flow barred before, and the leakage step ran against the 0.833 ns
constraints. Synthesis met its own estimate with 27 ps to spare at 48,116
cells, 4,865 of them SLVT. The global route had no overflow, and after the
repair there the worst setup was -10.6 ps and the worst hold +2.7 ps at FF.
The flow went on into the detailed route, since -10.6 ps lies inside its
-20 ps stop limit, and the extracted layout kept +5.5 ps of setup and +8.5 ps
of hold at FF before any ECO. The route stage's figures are not used below.

``make speed-classes`` on the global route database gives the worst path of
each class (``scripts/speed_classes.tcl``, on global-route parasitics):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - short of +25 (ps)
     - worst path
     - lever
   * - ``u_bank1`` write
     - -8.2
     - 33.2
     - ``u_binning.b1_half`` to ``wd_in[4]``
     - binning's bank write data, and a shorter lead
   * - lane squarer E3 to E4
     - -4.6
     - 29.6
     - ``difference_e3[18]`` to ``square_e4[49]``
     - carry-save squares (RTL)
   * - ``u_table2`` gate enable
     - +2.8
     - 22.2
     - ``u_sequencer.e0_context[7]`` to the gate's ``ENA``
     - an enable from state known a cycle earlier (RTL)
   * - sequencer
     - +4.7
     - 20.3
     - ``e1_context[3]`` to ``pending[77]``
     - restructuring inside the stage (RTL)
   * - ``u_bank0`` write
     - +5.9
     - 19.1
     - ``u_binning.b1_half`` to ``wd_in[4]``
     - as bank 1
   * - ``grp_ready``
     - +9.5
     - 15.5
     - ``grp_ready`` to ``u_output.grp_data[297]``
     - the output head (RTL)
   * - ``u_table0`` gate enable
     - +16.8
     - 8.2
     - ``u_sequencer.e1_beats[24]`` to the gate's ``ENA``
     - as table 2
   * - ``u_bank1`` gate enable
     - +17.2
     - 7.8
     - ``u_sequencer.e1_beats[24]`` to the gate's ``ENA``
     - as table 2
   * - collector
     - +17.8
     - 7.2
     - ``beat_stage[51]`` to ``finish_count[0]``
     - sizing and placement
   * - result buffer
     - +17.9
     - 7.1
     - ``u_admission.wait_slot[3]`` to ``u_result.refs[327]``
     - sizing and placement
   * - lane, other stages
     - +19.2
     - 5.8
     - ``u_sequencer.lane_mask[5]`` to ``difference_e3[32]``
     - sizing and placement
   * - ``grp_`` outputs
     - +20.4
     - 4.6
     - ``u_output.grp_data[18]`` to its pin
     - the output head (RTL)
   * - ``u_table1`` gate enable
     - +20.8
     - 4.2
     - ``u_sequencer.e1_context[3]`` to the gate's ``ENA``
     - as table 2
   * - ``u_table2`` write
     - +24.8
     - 0.2
     - ``u_sequencer.candidate[68]`` to ``addr_in[4]``
     - the sequencer's grant (RTL)
   * - binning
     - +27.0
     - 0
     - ``u_config.cfg[92]`` to ``s1_diff_y[16]``
     -
   * - stream inputs
     - +27.6
     - 0
     - ``pt_valid`` to ``u_binning.pt_ready``
     -
   * - SRAM reads, tables
     - +29.4 to +33.4
     - 0
     - ``u_table2`` read to ``u_binning.prefix_sum[29]``
     -
   * - SRAM reads, bank 3
     - +32.1
     - 0
     - ``rd_out[65]`` to ``g_lane[3].u_lane.difference_e3[15]``
     -
   * - SRAM writes, tables 0, 1, 3 and bank 2, 3
     - +28.9 to +46.8
     - 0
     - ``u_table1`` write from ``u_sequencer.stream_long[0]``
     -
   * - SRAM gate enables, table 3 and bank 0, 2, 3
     - +33.5 to +44.3
     - 0
     - ``u_sequencer.stream_active[1]`` to ``u_table3``'s ``ENA``
     -
   * - register group gate enables
     - +101.3
     - 0
     - ``u_collector.marker_stage[17]`` to the configuration gate
     -
   * - stream outputs
     - +107.7
     - 0
     - ``u_binning.pt_ready`` to its pin
     -
   * - APB ports
     - +4,031.5
     - 0
     - ``apb_paddr[3]`` to ``u_apb.staging[115]``
     -

The trial is far closer than the plan's estimate from the 1.4 records (about
104 ps short on every path), because repair at 0.833 ns with SLVT allowed
recovers most of it: the global route database holds 3,442 SLVT cells, 6.4%
of the standard cells (1,756 in the sequencer, 804 in the output head, 70 to
116 in each lane, 92 in binning). Every class that ends in the sequencer,
the output head, the lanes and the bank write data still misses the margin
at global route, and the leakage step has already spent the slack of the
others down to its margin, so no class may be taken as closed by cell choice
alone.

The SRAM leads at global route, against the ones the flow aims at, and the
worst read and write setup at SS and write hold at FF:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead SS (ps)
     - lead FF (ps)
     - read (ps)
     - write (ps)
     - write hold FF (ps)
   * - bank 0
     - 53.1
     - 40.8
     - 76.5
     - 5.9
     - 45.9
   * - bank 1
     - 62.1
     - 43.6
     - 78.6
     - -8.2
     - 43.7
   * - bank 2
     - 79.5
     - 61.8
     - 76.0
     - 34.3
     - 78.5
   * - bank 3
     - 57.8
     - 49.0
     - 32.1
     - 46.8
     - 66.3
   * - result 0
     - 72.5
     - 46.2
     - 476.3
     - 68.1
     - 37.3
   * - result 1
     - 58.5
     - 50.4
     - 462.4
     - 59.2
     - 47.7
   * - table 0
     - 77.2
     - 52.5
     - 33.4
     - 34.9
     - 61.8
   * - table 1
     - 84.6
     - 50.5
     - 30.7
     - 28.9
     - 58.6
   * - table 2
     - 98.9
     - 72.3
     - 29.4
     - 24.8
     - 83.4
   * - table 3
     - 94.2
     - 68.2
     - 29.7
     - 29.7
     - 73.3

Banks 0 and 1 keep 70 ps more on the read side than on the write side, so a
lead derived again at this period moves slack to their writes, unlike the
tables, whose read and write sides lie within 4 ps of each other.

RTL change 1: the lanes' carry-save squares
-------------------------------------------

The trial's lane squarer path (``difference_e3[18]`` to ``square_e4[49]`` of
lane 3, 29.6 ps short) holds a whole 14-bit multiplier with its final adder,
because ``bq_lane`` registered whole squares at E4. ``make lane-synth``
synthesizes ``bq_lane`` alone at SS with ideal clocks, 28 ps uncertainty and
5% derate, at the grade's period (0.833 ns); the hit and index outputs take
half the period, 416.5 ps.

After the change each axis leaves E4 as a 26-bit sum row and a 25-bit carry
row, reduced by a Wallace tree from 14 rows of partial products of a 13-bit
magnitude. E5 adds the six rows and the complement of ``radius_sq`` in four
levels of carry-save adders and takes the compare from the sign of one 29-bit
addition. Hit and index keep their cycles, and no stage is added.

.. list-table:: Lane alone at SS, 0.833 ns, ideal clocks (slack in ps)
   :header-rows: 1

   * - stage or figure
     - before
     - after
   * - bank read data to E3
     - +56.9
     - +61.3
   * - register inputs to E3
     - +131.0
     - +135.1
   * - E3 to E4 (squares)
     - +66.6
     - +99.1
   * - E4 to E5 (sum and compare)
     - +109.0
     - +71.6
   * - ``radius_sq`` to E5
     - +119.0
     - +264.3
   * - cells
     - 1,181
     - 1,743
   * - area (um2)
     - 163.5
     - 231.9
   * - registers (of them E4)
     - 169 (94)
     - 241 (166)
   * - SLVT cells (share)
     - 179 (15.2%)
     - 116 (6.7%)
   * - latest path by synthesis's estimate
     - E3 to E4
     - bank read data to E3

Synthesis spends the slack beyond its estimate's 25 ps margin on area and
leakage, so the figures show the SLVT that each stage needed more than the
room that is left. Three other seeds gave E3 to E4 +64.1 to +69.8 ps before
and +86.2 to +96.0 ps after, and E4 to E5 +67.8 to +78.0 ps after. With RVT
cells alone the two stages read +41.5 and +98.6 ps before, and +78.7 and
+75.7 ps after. Nine carry bits of each lane (bits 2, 24 and 25 of each
carry row) never change, and synthesis ties those flops low.

The locked bench passes, coverage stays at 99.8% of lines and 99.6% of
branches with nothing in ``bq_lane`` unreached, the mutants pass (one mutant
was drawn in ``bq_lane``, and the bench caught it), and the synthesized
netlist is proved equal to the RTL. A comparison of the old and new lanes
cycle by cycle over 568,000 cycles from three seeds found no difference; it
was a scratch bench and is not kept.

RTL change 2: the logic around the SRAMs
----------------------------------------

Each change answers a path of the trial at global route. No stage is added on
an SRAM path, and all twelve bench runs give the same output cycle for cycle
as the 1.4 RTL, from five seeds.

* SRAM gate enables. The table 2 gate enable (+2.8 ps) ran from
  ``u_sequencer.e0_context[7]`` through about 20 levels of arbitration to a
  gate that needs about 86 ps of setup and takes its clock early by the
  macro's lead. The table and bank wrappers now take a clock enable of their
  own, formed from registers a few gates back: the sequencer opens a table's
  gate when a busy context that has not stopped holds a valid candidate on
  that table, and a bank's gate when the bank has a cell at E1 or an active
  stream; binning opens a table gate from a register set a cycle ahead. The
  exact enable goes to the macro's own ``ce_in`` pin, and assertions check
  that it is never set while the gate is closed.
* The hold check of the beats (``e1_beats[24]`` to the table 0 and bank 1
  gate enables) reads the existing ``e1_long`` and ``stream_long`` flags
  instead of 10-bit compares; assertions tie the flags to the counts.
* One-hot arbitration. The candidate banks and the E0, E1 and stream
  contexts are held one-hot, and the busy terms are applied last in
  ``table_ce`` (table 2 write from ``candidate[68]`` at +24.8 ps).
* The open-cell counts are registered a cycle ahead, and a ``queued``
  register that holds the remaining cells less the current candidates
  replaces ``pending`` (``e1_context[3]`` to ``pending[77]`` at +4.7 ps).
* A dropped stream's counts step freely, since a dropped stream goes inactive
  and is never read again (``cfg[23]`` through the collector's stop to
  ``stream_pointer``, +15.5 ps in an intermediate run).
* Bank write data is built per bank. In the trial ``b1_half`` drove a merge
  gate shared by all four banks, a 178 ps slew and two rebuffer inverters of
  about 115 ps each (bank 1 write -8.2 ps). Each bank now has its own merge
  selects and its own copy of the slot registers.
* Table write data comes from registered selects, with a last entry per
  table (``phase[2]`` to table 2 ``wd_in`` at +29.0 ps, table 0 read to
  ``last_entry`` through a 4:1 mux at +36.1 ps).

Two other changes were tried and dropped: the prefix sum from a registered
count made binning worse, and a tree-shaped candidate pick added about 1,500
cells for no clear gain. Synthesis grows from 48,116 to 53,299 cells (lanes
and SRAM logic together; binning about 1,690 and the sequencer about 462 of
it).

The leads were derived again with the specification's formulas from the
trial's figures (L0, R0, W0 and H0 from its global route, and k as the ratio
of the FF and SS leads):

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
     - lead (1.4)
   * - bank 0
     - 53.1
     - 76.5
     - 5.9
     - 45.9
     - 0.77
     - 17.8
     - 19.4
     - 20 (50)
   * - bank 1
     - 62.1
     - 78.6
     - -8.2
     - 43.7
     - 0.70
     - 18.7
     - 28.3
     - 30 (60)
   * - bank 2
     - 79.5
     - 76.0
     - 34.3
     - 78.5
     - 0.78
     - 58.6
     - 4.2
     - 60 (75)
   * - bank 3
     - 57.8
     - 32.1
     - 46.8
     - 66.3
     - 0.85
     - 65.1
     - 3.2
     - 65 (55)
   * - result 0
     - 72.5
     - 476.3
     - 68.1
     - 37.3
     - 0.64
     - -131.6
     - 45.4
     - 45 (70)
   * - result 1
     - 58.5
     - 462.4
     - 59.2
     - 47.7
     - 0.86
     - -143.1
     - 26.3
     - 25 (55)
   * - table 0
     - 77.2
     - 33.4
     - 34.9
     - 61.8
     - 0.68
     - 78.0
     - 15.7
     - 80 (75)
   * - table 1
     - 84.6
     - 30.7
     - 28.9
     - 58.6
     - 0.60
     - 83.7
     - 19.9
     - 85 (80)
   * - table 2
     - 98.9
     - 29.4
     - 24.8
     - 83.4
     - 0.73
     - 96.6
     - 12.2
     - 95 (85)
   * - table 3
     - 94.2
     - 29.7
     - 29.7
     - 73.3
     - 0.72
     - 94.2
     - 20.6
     - 95 (90)

With the SRAM changes and the 1.4 lanes and head, a trial through global
route (a build of its own) gave, against the first trial:

.. list-table::
   :header-rows: 1

   * - class (read / write / gate enable, ps)
     - first trial
     - SRAM changes
   * - table 0
     - 33.4 / 34.9 / 16.8
     - 14.0 / 31.2 / 106.2
   * - table 1
     - 30.7 / 28.9 / 20.8
     - 45.5 / 30.6 / 105.0
   * - table 2
     - 29.4 / 24.8 / 2.8
     - 29.9 / 33.1 / 93.6
   * - table 3
     - 29.7 / 29.7 / 33.5
     - 42.4 / 32.1 / 84.7
   * - bank 0
     - 76.5 / 5.9 / 34.5
     - 17.2 / 32.3 / 110.0
   * - bank 1
     - 78.6 / -8.2 / 17.2
     - 11.2 / 31.7 / 170.3
   * - bank 2
     - 76.0 / 34.3 / 44.3
     - 41.6 / 43.9 / 146.7
   * - bank 3
     - 32.1 / 46.8 / 42.5
     - 38.9 / 27.6 / 95.4
   * - result 0
     - 476.3 / 68.1 / 134.9
     - 436.6 / 145.1 / 99.6
   * - result 1
     - 462.4 / 59.2 / 94.8
     - 425.7 / 90.0 / 119.8
   * - sequencer
     - 4.7
     - 12.0
   * - binning
     - 27.0
     - 21.5

Every write and gate enable now clears the margin at global route. The bank 0
and 1 reads and the table 0 read lost what their shorter leads gave the
writes and more: those two banks and table 0 missed their lead targets by 7.7
and 7.9 ps in that run, and the rest is RVT cells that the leakage step left
on the read paths. Class figures move by up to 20 ps between runs of
different RTL, so a class is judged again on the integrated layout. SLVT
fell from 6.4% to 5.2% of the cells (the sequencer from 1,756 to 1,335).

RTL change 3: the output head
-----------------------------

In the trial ``grp_ready`` reached all 367 head flops through the ready tree
and the load enable mux (+9.5 ps at global route, 15.5 ps short), and the
outputs kept +20.4 ps. The change was taken only once a trial placement
showed both directions at +25 ps or better after the clock tree, in the
second of two attempts.

* First attempt. Two entries of 366 flops, each loaded by the write side
  behind a clock gate of its own, so that no entry load depends on
  ``grp_ready``; each ``grp_data`` bit is a mux of its two entry bits under
  one of 46 pairs of select copies (one pair for each 8 pins in pin order);
  ``grp_ready`` reaches the 92 copies and four handshake flops; the head's
  cells stay in a 12 um band along the east edge. After the clock tree the
  outputs kept +16.7 ps and ``grp_ready`` +2.7 ps. The entry flops behind
  their gates were the latest clock leaves (about 263 ps), and the copies'
  clock arrived 37 ps before the port delay's reference register once the
  derate was counted. A clock gate on the select copies, whose enable would
  be the pop, missed at the gate's enable by 25 ps (the tree clocked it 93 ps
  early, and it needs 67 ps of setup). The unchanged 1.4 head gave +27.3 and
  +6.8 ps at the same stage.
* Second attempt, taken. The entries run on the free clock and load through
  a data-side enable that does not depend on ``grp_ready``, so they launch
  near the mean. One select copy serves each 8 pins (46 copies, the
  complement from the flop's inverted output), and each copy's next state is
  one gate with ``grp_ready`` on it, from two terms that come from registers
  alone. ``grp_ready`` reaches 51 flops. The band also takes the port
  buffers, the ``grp_ready`` tree and the copies' gates, which the placer
  had pushed up to 15 um west of the pins. After the clock tree the outputs
  kept +41.3 ps and ``grp_ready`` +26.7 ps in one run, and +35.5 and
  +10.8 ps in a run that differed only in its placement seed (the figures
  move by about 6 to 16 ps between runs); at global route +6.9 and +7.0 ps,
  and on the routed layout +20.1 and +21.1 ps.

The entries' clock gate is gone, so six register groups keep gates, and the
head's 784 flops (1.4: 736) run on the free clock. Its clock power is about
1.3 uW a flop at peak at 0.937 ns (from the 1.3 power census), about 0.9 mW
more than two gated entries would draw; the power runs below measure it. The
port behaviour is as the interface specifies, and the bench, equivalence and
the gate proofs pass.

The integrated layout
---------------------

Each flow below ran from synthesis to the ECO at 0.833 ns in a build folder
of its own (worst setup at SS and hold at FF, in ps, from the flow's own
timing; the last row is the ECO on extracted parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - lanes and SRAM logic, 1.4 head
     - all three changes
   * - after the clock tree
     - +3.2, +9.5
     - -1.4, +4.3
   * - global route, after repair
     - +3.7, +2.1
     - +9.5, +15.0
   * - detailed route
     - +6.5, +8.3
     - +16.1, +9.6
   * - after the ECO
     - +6.6, +8.2
     - +14.9, +15.2

On the layout with all three changes (commit 1e23bd2), the open timer on the
ECO's own extraction finds 47 of 22,046 endpoints under +25 ps of setup at
SS: the 46 select copies of the output head, from ``grp_ready``, at +13.6 to
+24 ps, and one sequencer endpoint. Every ``grp_`` output, every SRAM class
and the lanes clear the margin. No endpoint is under +14 ps of hold at SS,
and the flow's FF hold is +15.2 ps.

The worst path, ``grp_ready`` to ``u_output.read_odd[5]``, takes 79 ps in four
buffers from the port (the port buffer, one more and two that repair added,
the last driving 28 loads) and 42 ps in the copy's ``AO22x1``. Its port delay
counts from the register nearest the mean clock arrival,
``u_output.even_entry[116]``, whose clock leaves the copy's branch at the
third level of the tree. That uncommon part is derated late on the reference
and early on the capture with no reconvergence credit, which costs 35 ps at
SS. The hold of the same port tree at FF (+15.2 ps to ``spare_valid``, on
another branch) bounds how much faster the shared buffers can get.

Sign-off on the integrated layout
---------------------------------

``signoff run`` with ``--only slack,clocks,power,ir,electrical`` on the
layout of commit 1e23bd2 (a working build, not a record run) gave for
``captiva_bq_1200``: setup +17.3 ps at SS, hold +13.5 ps at FF and +22.0 ps
at SS, peak power 46.88 mW at 1.2 GHz (31.69 mW of it in the SRAMs, clock
network 4.12 mW, leakage 0.489 mW), 1.73% static drop at peak against 2.4%,
and every clocks, electrical and power item passed. For ``captiva_bq``
(``--only slack,power``): setup +114.3 ps, hold +13.5 ps at FF, peak power
41.73 mW and the clock network 3.67 mW at 0.937 ns, within the 44.1 and
4.02 mW targets. Both grades' hold miss is the same ``grp_ready`` path at FF,
0.5 ps under the +14 ps target. The clock report on the same layout and
sign-off's parasitics found the ``clk`` mean insertion at 254.2 ps with an
18.5 ps spread and every SRAM lead within +6.5 and -4.9 ps of its target,
but the table 0 gate's clock pin at 75.6 ps of slew at SS, over the 75 ps
limit: a ``BUFx4f`` branch buffer drove an 81 um branch, which the 100 um
rule for a repeater had left alone.

Attempts on the grp_ready paths
-------------------------------

Each attempt below ran the flow to the ECO in a build folder of its own, on
the layout of commit 1e23bd2 with one change. Figures are the flow's worst
setup at SS and hold at FF after the ECO, in ps.

.. list-table::
   :header-rows: 1

   * - attempt
     - setup
     - hold at FF
     - result
   * - the layout as it stands (sign-off: +17.3 and +13.5)
     - +14.9
     - +15.2
     - ``grp_ready`` to the select copies binds setup, ``grp_ready`` to
       ``spare_valid`` binds hold
   * - the clock step takes out the four buffers that repair strung from the
       ``grp_ready`` port buffer to the copies and drives all 46 copies from
       one ``BUFx16f``
     - +20.2
     - +2.4
     - the handshake flops, left on the port buffer, lose 13 ps of hold that
       repair did not restore; setup then binds on the outputs
   * - as above, with the handshake gates behind a buffer of their own
     - +15.6
     - +12.8
     - the copies' gates take ``grp_ready`` in both polarities, and the
       inverted half stayed on a rebuffered branch
   * - the ECO with a 17 ps hold margin, its hold repair allowed to spend setup
       down to the block's worst
     - +11.9
     - +15.3
     - hold did not move and setup fell

None of them is kept. With the 1.4 head (lanes and SRAM logic changed) the
same paths reached +6.6 ps of setup after the ECO, and the first two-entry
head +2.7 ps after the clock tree. ``grp_ready`` keeps a window of about
30 ps between its setup at SS and its hold at FF. The reference register of
its port delay shares only the first three levels of the tree with the copies
and the handshake flops, and that uncommon part is derated with no
reconvergence credit (35 ps at SS), so neither target can be bought from the
other. The +25 ps setup target at 0.833 ns is listed as missed. The hold
target at FF was met later on other paths (below).

On the layout of commit 2825942, with the SRAM branch repeaters from 75 um,
``signoff run signoff/captiva_bq_1200.toml --only slack`` gave +5.6 ps of
setup at SS (``grp_ready`` to the select copies again) and +13.2 ps of hold at
FF, now on scan inputs between entry flops of the output head. The branch
change moved the tree, and with it the ``grp_ready`` paths by 12 ps, which
shows how little of their figure the flow controls. The clock report on the
flow's extraction found the worst clock pin slew at 54.8 ps, the ``clk`` mean
insertion at 245.5 ps with an 18.0 ps spread and the SRAM leads within -7.7
and +2.1 ps of their targets.

The ECO's hold repair had left those four scan inputs under its margin
(RSZ-0064), each fed straight from a flop of the same clock leaf. The ECO now
puts a ``BUFx2`` ahead of every scan input that repair leaves under the
margin (commit 7c0c29a). On the result, sign-off's slack check at 0.833 ns
gave +14.5 ps of hold at FF, which meets the +14 ps target, and +6.5 ps of
setup on ``grp_ready``. A decap keep-out over the output head's band, tried
first so that hold buffers could stand inside it, changed nothing (+13.4 ps in
the flow) and is not kept.

The 1.5 layout
--------------

The release's layout is that of commit 3488465, whose record run
(``make signoff SIGNOFF_FLAGS=--record`` on a clean clone) signed it off at
both grades; the release run rebuilt it with the same digests
(``release-1.5.rst``). Sign-off at 0.833 ns (``captiva_bq_1200``) gave setup
+6.5 ps at SS (TT +52.9, FF +79.8), shift +3,994.6 ps, hold +14.5 ps at FF and
+22.6 ps at SS in both modes; at 0.937 ns (``captiva_bq``) setup +102.8 ps at
SS, on the ``scan_out[1]`` output, whose budget is half the period, with
``grp_ready`` at +110.5 ps. ``grp_ready`` moves one for one with the period
(+6.5 and +110.5 ps, 104 ps apart), so the 1.5 layout's Fmax at SS, the
shortest period at which its worst setup path meets the 28 ps uncertainty
with no margin, is 826.5 ps (1.210 GHz), against 903.4 ps for 1.4. At
826.5 ps the next paths keep about +19 ps (the ``grp_data`` outputs) and
+48 ps (``scan_out``, half-period budget).

The worst path of each class at 0.833 ns, from ``make speed-classes
CLASSES_STAGE=7_eco CLASSES_PARASITICS=spef`` with ``CLASSES_SPEF`` set to
sign-off's SS parasitics of ``captiva_bq_1200`` in the record run's checkout.
This is the flow's timer, whose port delays count from its own reference
register, so ``grp_ready`` reads +9.5 ps here and +6.5 ps at sign-off, and
the ``grp_`` outputs +16.1 ps here and +25.5 ps at sign-off; every other
class keeps +25 ps or more in both:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - short of +25 (ps)
     - worst path
   * - grp_ready
     - +9.5
     - 15.5
     - ``grp_ready`` to ``u_output.read_odd[3]/D``
   * - u_output
     - +9.5
     - 15.5
     - ``grp_ready`` to ``u_output.read_odd[3]/D``
   * - grp_ outputs
     - +16.1
     - 8.9
     - ``u_output.odd_entry[194]/QN`` to ``grp_data[194]``
   * - lane other
     - +29.7
     - 0.0
     - ``u_sequencer.lane_mask[1]/QN`` to ``g_lane[0].u_lane.difference_e3[32]/D``
   * - u_table0 read
     - +30.6
     - 0.0
     - ``u_table0.u_macro/rd_out[11]`` to ``u_sequencer.candidate[63]/D``
   * - u_sequencer
     - +30.6
     - 0.0
     - ``u_table0.u_macro/rd_out[11]`` to ``u_sequencer.candidate[63]/D``
   * - u_bank1 read
     - +30.7
     - 0.0
     - ``u_bank1.u_macro/rd_out[32]`` to ``g_lane[1].u_lane.difference_e3[49]/D``
   * - u_binning
     - +31.8
     - 0.0
     - ``u_binning.m_forward/QN`` to ``u_binning.last_entry[114]/D``
   * - u_table3 write
     - +32.3
     - 0.0
     - ``u_sequencer.e0_owner[3]/QN`` to ``u_table3.u_macro/addr_in[3]``
   * - scan outputs
     - +32.8
     - 0.0
     - ``u_binning.last_slot_data[57]/QN`` to ``scan_out[6]``
   * - u_config
     - +33.4
     - 0.0
     - ``u_collector.marker_stage[35]/QN`` to ``u_config.cfg[27]/D``
   * - u_bank3 write
     - +33.6
     - 0.0
     - ``u_sequencer.stream_owner[1]/QN`` to ``u_bank3.u_macro/ce_in``
   * - u_table2 write
     - +33.7
     - 0.0
     - ``u_binning.last_entry[83]/QN`` to ``u_table2.u_macro/wd_in[27]``
   * - lane squarer E3 to E4
     - +34.4
     - 0.0
     - ``g_lane[0].u_lane.difference_e3[0]/QN`` to ``g_lane[0].u_lane.square_sum_e4[12]/D``
   * - u_table2 read
     - +34.4
     - 0.0
     - ``u_table2.u_macro/rd_out[9]`` to ``u_binning.prefix_sum[29]/D``
   * - stream inputs
     - +35.7
     - 0.0
     - ``pt_valid`` to ``u_binning.write_count[1]/D``
   * - lane sum and compare E4 to E5
     - +36.4
     - 0.0
     - ``g_lane[3].u_lane.square_carry_e4[64]/QN`` to ``g_lane[3].u_lane.hit/D``
   * - u_collector
     - +38.2
     - 0.0
     - ``u_collector.beat_stage[49]/QN`` to ``u_collector.packed_index[161]/D``
   * - u_table1 write
     - +38.3
     - 0.0
     - ``u_sequencer.stopped[2]/QN`` to ``u_table1.u_macro/addr_in[4]``
   * - u_admission
     - +39.5
     - 0.0
     - ``u_admission.in_centroid[30]/QN`` to ``u_admission.wait_slot[5]/D``
   * - u_result
     - +40.7
     - 0.0
     - ``u_result.free_slot[4]/QN`` to ``u_result.refs[202]/D``
   * - u_table3 read
     - +41.9
     - 0.0
     - ``u_table3.u_macro/rd_out[19]`` to ``u_table3.u_macro/wd_in[28]``
   * - u_bank2 read
     - +42.6
     - 0.0
     - ``u_bank2.u_macro/rd_out[24]`` to ``g_lane[2].u_lane.difference_e3[32]/D``
   * - u_bank0 read
     - +43.5
     - 0.0
     - ``u_bank0.u_macro/rd_out[32]`` to ``g_lane[0].u_lane.difference_e3[49]/D``
   * - u_table0 write
     - +47.0
     - 0.0
     - ``u_table0.u_macro/rd_out[19]`` to ``u_table0.u_macro/wd_in[28]``
   * - u_bank3 read
     - +52.6
     - 0.0
     - ``u_bank3.u_macro/rd_out[25]`` to ``g_lane[3].u_lane.difference_e3[32]/D``
   * - u_table1 read
     - +56.4
     - 0.0
     - ``u_table1.u_macro/rd_out[11]`` to ``u_sequencer.candidate[63]/D``
   * - u_bank2 write
     - +58.6
     - 0.0
     - ``u_sequencer.e1_valid[1]/QN`` to ``u_bank2.u_macro/addr_in[6]``
   * - u_bank1 write
     - +59.5
     - 0.0
     - ``u_sequencer.stream_owner[7]/QN`` to ``u_bank1.u_macro/ce_in``
   * - u_bank0 write
     - +61.8
     - 0.0
     - ``u_collector.count[5]/QN`` to ``u_bank0.u_macro/ce_in``
   * - stream outputs
     - +70.5
     - 0.0
     - ``u_admission.qry_ready/QN`` to ``qry_ready``
   * - u_table2 gate enable
     - +76.2
     - 0.0
     - ``u_sequencer.candidate_valid[6]/QN`` to ``u_table2.u_clock_gate.u_icg/ENA``
   * - u_table3 gate enable
     - +78.3
     - 0.0
     - ``u_sequencer.candidate[96]/QN`` to ``u_table3.u_clock_gate.u_icg/ENA``
   * - u_result0 write
     - +82.4
     - 0.0
     - ``u_collector.buffer_head/QN`` to ``u_result0.u_macro/wd_in[22]``
   * - u_table1 gate enable
     - +85.2
     - 0.0
     - ``u_sequencer.candidate_valid[6]/QN`` to ``u_table1.u_clock_gate.u_icg/ENA``
   * - u_bank2 gate enable
     - +85.3
     - 0.0
     - ``u_binning.grouping_open/QN`` to ``u_bank2.u_clock_gate.u_icg/ENA``
   * - register group gate enables
     - +91.1
     - 0.0
     - ``u_collector.marker_stage[35]/QN`` to ``u_config.u_config_clock_gate.u_icg/ENA``
   * - u_bank3 gate enable
     - +95.7
     - 0.0
     - ``u_binning.m_hold/QN`` to ``u_bank3.u_clock_gate.u_icg/ENA``
   * - u_table0 gate enable
     - +116.4
     - 0.0
     - ``u_sequencer.candidate_valid[6]/QN`` to ``u_table0.u_clock_gate.u_icg/ENA``
   * - u_result0 gate enable
     - +127.0
     - 0.0
     - ``u_collector.buffer_head/QN`` to ``u_result0.u_clock_gate.u_icg/ENA``
   * - u_result1 gate enable
     - +140.9
     - 0.0
     - ``u_collector.buffer_head/QN`` to ``u_result1.u_clock_gate.u_icg/ENA``
   * - u_result1 write
     - +155.7
     - 0.0
     - ``u_collector.buffer_head/QN`` to ``u_result1.u_macro/addr_in[5]``
   * - u_core_reset_sync
     - +167.3
     - 0.0
     - ``rst_n`` to ``u_core_reset_sync.stage1_q/D``
   * - u_bank0 gate enable
     - +167.7
     - 0.0
     - ``u_binning.grouping_open/QN`` to ``u_bank0.u_clock_gate.u_icg/ENA``
   * - u_bank1 gate enable
     - +184.8
     - 0.0
     - ``u_binning.grouping_open/QN`` to ``u_bank1.u_clock_gate.u_icg/ENA``
   * - lane gate enable
     - +355.4
     - 0.0
     - ``u_sequencer.lane_mask[1]/QN`` to ``g_lane[0].u_lane.u_clock_gate.u_icg/ENA``
   * - u_result0 read
     - +471.3
     - 0.0
     - ``u_result0.u_macro/rd_out[70]`` to ``u_output.odd_entry[70]/D``
   * - u_result1 read
     - +478.7
     - 0.0
     - ``u_result1.u_macro/rd_out[42]`` to ``u_output.even_entry[298]/D``
   * - APB inputs
     - +3993.9
     - 0.0
     - ``apb_paddr[2]`` to ``u_apb.staging[64]/D``
   * - u_apb
     - +3993.9
     - 0.0
     - ``apb_paddr[2]`` to ``u_apb.staging[64]/D``
   * - u_apb_reset_sync
     - +4770.1
     - 0.0
     - ``apb_presetn`` to ``u_apb_reset_sync.stage1_q/D``
   * - APB outputs
     - +4786.4
     - 0.0
     - ``u_apb.read_half[0]/QN`` to ``apb_prdata[0]``
   * - scan_lockup_latch
     - +4887.9
     - 0.0
     - ``u_apb.read_half[12]/QN`` to ``scan_lockup_latch/D``

SLVT by unit, the same run, against the trial's global route database: 3,669
cells, 5.9% of the 62,260 standard cells (trial 3,442, 6.4%), 1,485 in the
output head (804), 1,470 in the sequencer (1,756), 238 in the configuration,
155 in the collector, 81 in admission, 64 in binning (92), 11 in the result
buffer and 21 to 92 in each lane (70 to 116). The four lanes together hold 165
SLVT cells; one lane synthesized alone took 179 before the carry-save change
and 116 after it (RTL change 1).

Power at both grades
--------------------

``make power-census`` on the record run's layout, once for each grade
(``SIGNOFF_NAME=captiva_bq`` and ``captiva_bq_1200``), from sign-off's power
run at peak and the bench's sustained workload on the routed netlist, in mW
at SS. The 1.4 columns are those of ``power-1.4.rst``. Each class holds
dynamic power, and leakage is split by flavour alone. The census agreed with
sign-off's total exactly at both grades, and its simulated peak came within
0.142% of sign-off's cells.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - class
     - 1.4, peak
     - 1.5, peak, 1.067 GHz
     - 1.5, peak, 1.2 GHz
     - 1.4, workload
     - 1.5, workload, 1.067 GHz
     - 1.5, workload, 1.2 GHz
   * - SRAMs at their specified power
     - 28.000
     - 28.000
     - 31.500
     - 28.000
     - 28.000
     - 31.500
   * - SRAM read data nets
     - 0.172
     - 0.172
     - 0.194
     - 0.212
     - 0.218
     - 0.245
   * - clock root and ``apb_pclk`` delay chain
     - 0.023
     - 0.022
     - 0.024
     - 0.023
     - 0.022
     - 0.024
   * - clock register tree buffers
     - 2.818
     - 3.329
     - 3.743
     - 2.862
     - 3.362
     - 3.780
   * - clock SRAM trunks, branches, pads and repeaters
     - 0.105
     - 0.122
     - 0.138
     - 0.105
     - 0.122
     - 0.138
   * - clock gates of the lanes and register groups
     - 0.052
     - 0.057
     - 0.064
     - 0.055
     - 0.059
     - 0.067
   * - clock gates of the SRAMs
     - 0.061
     - 0.098
     - 0.110
     - 0.061
     - 0.099
     - 0.111
   * - register clock pins
     - 5.781
     - 6.692
     - 7.524
     - 5.777
     - 6.676
     - 7.505
   * - register data
     - 0.631
     - 0.616
     - 0.693
     - 0.701
     - 0.667
     - 0.750
   * - logic, ``u_sequencer``
     - 0.918
     - 0.917
     - 1.031
     - 0.987
     - 0.981
     - 1.103
   * - logic, ``g_lane[*]``
     - 0.648
     - 0.451
     - 0.507
     - 0.672
     - 0.472
     - 0.530
   * - logic, ``u_collector``
     - 0.328
     - 0.328
     - 0.368
     - 0.447
     - 0.444
     - 0.499
   * - logic, ``u_binning``
     - 0.159
     - 0.152
     - 0.171
     - 0.158
     - 0.150
     - 0.169
   * - logic, ``u_output``
     - 0.066
     - 0.098
     - 0.110
     - 0.115
     - 0.170
     - 0.191
   * - logic, ``u_result``
     - 0.033
     - 0.032
     - 0.036
     - 0.052
     - 0.050
     - 0.056
   * - logic, ``u_admission``
     - 0.030
     - 0.029
     - 0.032
     - 0.049
     - 0.047
     - 0.053
   * - logic, ``u_config``
     - 0.021
     - 0.016
     - 0.018
     - 0.021
     - 0.016
     - 0.018
   * - logic, other units
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - hold buffers, functional
     - 0.002
     - 0.011
     - 0.012
     - 0.006
     - 0.018
     - 0.020
   * - hold buffers, scan shift only
     - 0.011
     - 0.013
     - 0.014
     - 0.016
     - 0.017
     - 0.020
   * - leakage, RVT
     - 0.085
     - 0.092
     - 0.092
     - 0.084
     - 0.091
     - 0.091
   * - leakage, LVT
     - 0.095
     - 0.098
     - 0.098
     - 0.091
     - 0.095
     - 0.095
   * - leakage, SLVT
     - 0.028
     - 0.291
     - 0.291
     - 0.025
     - 0.273
     - 0.273
   * - **total**
     - **40.066**
     - **41.635**
     - **46.771**
     - **40.520**
     - **42.049**
     - **47.239**

At 1.067 GHz the block draws 41.64 mW at peak, 1.57 mW more than 1.4 and
within the 44.1 mW target, and its clock network 3.65 mW against 4.02 mW.
The register clock pins draw 0.91 mW more than in 1.4 and the register tree
0.51 mW more, because the output head's 784 flops run on the free clock
(its group gate went with the 1.4 head) and the block has 868 more flops.
Leakage rises from 0.208 to 0.481 mW, the SLVT cells' share of it by
0.263 mW. At
1.2 GHz every dynamic class scales by the clock ratio (1.125) and the SRAMs
draw their specified 31.5 mW; peak power is 46.77 mW and the clock network
4.10 mW, which no target bounds. The sustained workload draws 0.41 mW more
than the peak run at 1.067 GHz and 0.47 mW more at 1.2 GHz, as in 1.4.
