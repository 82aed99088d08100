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
