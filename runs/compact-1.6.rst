The compact derivative
======================

Release 1.6 adds ``captiva_bq_compact``, a second layout of the 1.5 RTL in an
outline of at most 29,500 um2, closed and signed off at 0.937 ns alone. This
record keeps the trial that judged the outline, the floorplan decisions, the
attempts, and the closure, power and drop of the layout that the release
takes. Slacks are at SS in the functional mode with the sign-off constraints
at the 1.067 GHz grade, unless a line says otherwise. Figures marked (flow)
are the flow's own timer on its extraction.

The trial
---------

The trial synthesized the 1.5 RTL at 0.937 ns and built it through placement,
the clock tree and global route on a 146.448 x 190.08 um core (commit
d2837de, with the block's SRAM leads). Synthesis gave 52,883 cells and
7,363 um2 (the block's netlist at 0.833 ns: 55,312 cells and 7,553 um2),
3.9% of them SLVT, and met its own estimate with 32 ps to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - block, 1.5
   * - die, um (area, um2)
     - 150.768 x 194.4 (29,309)
     - 162.0 x 209.52 (33,942)
   * - rows, um2 (share of the core)
     - 12,261 (44.0%)
     - 16,688 (51.6%)
   * - row fill at synthesis, placement, clock tree, global route
     - 60.1%, 68.6%, 70.2%, 70.7%
     - 45.3%, 52.1% (placed), 53.7% (global route)
   * - cells and macros over the core at synthesis
     - 62.9%
     - 54.7%
   * - row fill at global route: west strip, centre column, east side
     - 73.4%, 73.5%, 65.4%
     - 52.1%, 55.6%, 52.2%
   * - global route overflow; usage, most used layer
     - 0; 16.3%, M4 at 21.2%
     - 0; 14.2%, M4 at 18.0%
   * - setup and hold at global route (flow)
     - +27.5 ps, +15.2 ps
     - 
   * - setup and hold on the routed layout before the ECO (flow)
     - +25.7 ps, +8.9 ps
     - 

The placer ran at a density of 0.75, set from the fill: it saw the netlist
with taps and scan fill 69.9% of the free rows. The router's tightest area is
at (135.7, 59.3) um in the head band, 114% of what detailed routing can fill,
and 0.4% of the die is above 100% by its measure.

.. image:: compact-1.6-trial-placed.png
   :width: 300
   :alt: placed layout of the trial

.. image:: compact-1.6-trial-congestion.png
   :width: 300
   :alt: global route usage of the trial, estimated from the guides

The congestion map (``make congestion-picture``) is an estimate from the
router's guides against the kit's tracks. It counts every net whose guide
touches a gcell, pin access included, so its M2 and M3 demand reads two to
four times the router's, and a gcell over 100% there means dense pin access,
not overflow. It ranks the columns as the fill does: the west strip is the
busiest (mean worst-layer usage 50.8%, 3.5% of its gcells over 100%), then
the centre column (34.8%, 1.6%) and the east side (28.6%, 0.6%). The block's
columns read 39.2%, 32.7% and 26.6%.

``make speed-classes`` on the trial's global route gave every class at
+25.5 ps or better, so no class asked for a change of the RTL:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - worst path
   * - sequencer
     - +25.5
     - ``queued[11]`` to ``candidate[22]``
   * - lane sum and compare E4 to E5
     - +26.8
     - ``square_sum_e4[24]`` to ``hit``
   * - ``grp_`` outputs
     - +27.2
     - ``read_odd[11]`` to ``grp_data[116]``
   * - collector
     - +27.4
     - ``beat_stage[53]`` to ``packed_index[1047]``
   * - ``u_bank3`` gate enable
     - +27.5
     - ``u_binning.phase[2]`` to the gate's ``ENA``
   * - lane squarer E3 to E4
     - +27.9
     - ``difference_e3[47]`` to ``square_sum_e4[65]``
   * - ``grp_ready``
     - +28.6
     - ``grp_ready`` to ``read_odd[27]``
   * - stream inputs
     - +43.5
     - ``pt_valid`` to ``u_binning.write_prefix[2]``
   * - SRAM reads and writes
     - +28.2 (table 1 write) to +538.7
     - 
   * - SRAM and register group gate enables
     - +27.5 and up
     - 

Bank-to-lane and table-to-sequencer paths kept +35.8 ps (bank 0 read) and
+46.3 ps (table 1 read) or more, so the denser centre column cost them less
than the shorter distances gave. The SRAM leads were derived again from the
trial's lead table by the specification's formulas (``doc/plan.rst``, Compact
derivative), which gave shorter leads than the block's at 0.833 ns, from 20
to 70 ps.

Attempts
--------

**The trial's floorplan, with the derived leads (commit d2837de).** The width
came off the west strip (4.752 um) and the west bank-to-table gap (5.184 um)
and the east one (1.296 um). Sign-off passed everything but ``record``, which
had no row yet: setup +29.4 ps at SS, hold +15.4 ps at FF, peak power
40.82 mW. The clock report failed at SS in func: 118.2 ps of slew at
``clkbuf_2_2_0_clk/A`` against the 75 ps limit, and a register spread of
43.5 ps. The west gap held 0.336 um beside its two pin strips, a sliver the
floorplan drops, so the clock gates of bank 2 and table 2 sat 20.3 and
33.0 um from their macros' clock pins. Their branches ran late, the lead
steps moved six SRAM branches onto the root's net, the tree builder put the
root in the middle of the die rather than at the pin, and the root's net
reached 57.7 fF.

**Rows in the west gap.** Two trials kept rows in the gap: 3.36 um with the
west strip at 19.008 um, and 3.79 um with it at 18.576 um. Both placed the
gates 7.6 um from their pins, as in the block, and put the root at the clk
pin; the first still moved two branches onto the root's net at the clock
step, the second none, and its global route kept +27.2 ps of setup (flow)
against +23.8 ps. The second was taken. Its ECO then walked table 3's branch
onto the root's net: each round routes the branch again and moves its lead by
up to 20 ps, so at the 8 ps ECO tolerance the rounds stepped the branch up to
its strongest buffer and onto the root, 18.8 ps past its target, and setup
fell to +10.4 ps at sign-off on the table 3 write paths. Its clock report at
SS in func passed, with a spread of 22.3 ps.

**The layout of the release (commit 94046e0).** The derivative's ECO
tolerance on the leads is 10 ps, and the ECO stops with every lead within
10 ps of its target (table 3 at -9.4 ps on its strongest branch buffer).

The layout of the release
-------------------------

Commit 94046e0 builds the layout that the release takes. A clean clone with
an empty HOME gives the same routed DEF and database as the working build
(``runs/base-compact-1.6.sha256``). Its sign-off, in the working build,
passed every check but ``record``, which had no row of the derivative yet.
The figures below come from that run and from the project's reports on the
same layout; the release run repeats them (``runs/release-1.6.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - derivative, 0.937 ns
     - block, 1.5, at 0.937 ns
   * - setup at SS (TT, FF); shift
     - +26.1 ps (+115.3, +157.7); +4,010.4 ps
     - +102.8 ps (+156.9, +183.8); +3,994.6 ps
   * - hold at FF and SS, both modes
     - +15.0 ps, +34.6 ps
     - +14.5 ps, +22.6 ps
   * - peak power at SS; clock network; leakage
     - 40.76 mW; 3.41 mW; 0.263 mW
     - 41.64 mW; 3.65 mW; 0.481 mW
   * - power in the sustained workload (simulated)
     - 41.18 mW
     - 42.05 mW
   * - static drop per rail at peak; at 1.25 times peak
     - 1.10% and 1.10%; 1.68% and 1.60%
     - 1.43% and 1.54%; 2.08% and 1.95%
   * - ``clk`` latency SS, TT, FF (sign-off)
     - 232.3, 176.5, 144.9 ps
     - 234.7, 177.8, 146.2 ps
   * - ``apb_pclk`` latency SS, TT, FF (sign-off)
     - 234.3, 164.8, 125.1 ps
     - 236.9, 165.5, 124.5 ps
   * - ``clk`` register insertion at SS: mean, spread
     - 251.3 ps, 23.7 ps (bound 20.9 ps, missed)
     - 253.8 ps, 19.9 ps
   * - worst clock pin slew at SS
     - 57.1 ps
     - 59.9 ps
   * - SRAM leads at SS against their targets
     - -3.6 to +4.1 ps
     - -2.8 to +7.9 ps
   * - port registers against the mean arrival
     - 8.6 ps (limit 46.85 ps)
     - 5.7 ps
   * - cells at synthesis; placed; cell area
     - 52,883; 58,735; 8,700 um2
     - 55,312; 62,260; 8,991 um2
   * - row fill at synthesis, placement, clock tree, route
     - 59.9%, 68.5%, 70.1%, 70.7% of 12,286 um2
     - 45.3%, 52.1%, 53.7%, 53.7% of 16,688 um2
   * - decaps; share of the core
     - 17,540, 2,707 um2; 9.7%
     - 36,066, 7,579 um2; 23.4%
   * - wire length; global route overflow; most used layer
     - 427,303 um; 0; M4 at 21.5%
     - 447,152 um; 0; M4 at 18.0%
   * - SLVT share, routed and largest at any stage
     - 2.0%; 3.9% at synthesis
     - 5.9%; 7.5% at synthesis
   * - hold buffers: all, scan shift alone
     - 1,761, 606
     - 1,687, 923
   * - spares
     - 648 in 27 groups (1.10%), worst 27.6 um
     - 912 in 38 groups (1.46%), worst 28.0 um

.. image:: ../doc/images/captiva_bq_compact_routed.png
   :width: 600
   :alt: routed layout of the compact derivative

The block's column is its 1.5 layout at the 1.067 GHz grade
(``runs/release-1.5.rst``, ``runs/closure-1.5.rst``), which 1.6 keeps.
Fmax at SS is 910.9 ps (1.098 GHz), the period less the worst setup slack,
against 826.5 ps for the block, which is closed at 0.833 ns. The worst setup
path lies inside ``u_config`` (``pending[58]`` to ``pending[53]``) and the
worst hold path at FF from the collector into result buffer 1's write data;
``closure-compact-1.6.rst`` lists every class.

The clock tree keeps the block's structure: the root at the ``clk`` pin, two
SRAM trunks on the root's net, a branch buffer for each SRAM beside its trunk
and a repeater on each branch over 75 um. No branch taps the root's net. The
register spread misses its 20.9 ps bound by 2.8 ps, between the output head's
entry registers at the east edge (241.7 ps) and the sequencer's in the centre
column (265.4 ps). A third attempt bounded the tree builder's skew at 20 ps in
place of 30 ps: the spread fell to 21.5 ps, but the mean insertion rose to
275.0 ps, over its 270 ps bound, so it was not taken. The miss stands in
``signoff/pending``.

The power census (``make power-census OUTLINE=compact``, on sign-off's power
by instance at peak) agrees with sign-off's table to 0.03 nW an instance, and
the simulated peak on the routed netlist comes within 0.12% of sign-off's cell
power. The sustained workload draws 0.42 mW more than the peak run, as in the
block. Moving every LVT and SLVT cell on the data paths to RVT would save at
most 0.130 mW.

.. Generated by scripts/power_census.py.

Power census, peak, sign-off's activity
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 56 12 16 16

   * - class
     - instances
     - power (mW)
     - share (%)
   * - SRAMs at their specified power
     - 10
     - 28.000
     - 68.7
   * - SRAM read data and outputs
     - 10
     - 0.162
     - 0.4
   * - clock network: root buffers
     - 2
     - 0.020
     - 0.1
   * - clock network: apb_pclk delay chain
     - 6
     - 0.001
     - 0.0
   * - clock network: register tree buffers
     - 428
     - 3.055
     - 7.5
   * - clock network: SRAM trunks
     - 2
     - 0.018
     - 0.0
   * - clock network: SRAM branch buffers, pads and repeaters
     - 31
     - 0.137
     - 0.3
   * - clock network: clock gates of registers
     - 10
     - 0.055
     - 0.1
   * - clock network: clock gates of SRAMs
     - 10
     - 0.098
     - 0.2
   * - clock network: register clock pins
     - 10225
     - 6.438
     - 15.8
   * - register data
     - 10225
     - 0.623
     - 1.5
   * - logic: u_sequencer
     - 11761
     - 0.814
     - 2.0
   * - logic: g_lane[*]
     - 6298
     - 0.448
     - 1.1
   * - logic: u_collector
     - 7856
     - 0.287
     - 0.7
   * - logic: u_binning
     - 4575
     - 0.138
     - 0.3
   * - logic: u_output
     - 2473
     - 0.084
     - 0.2
   * - logic: u_result
     - 7133
     - 0.035
     - 0.1
   * - logic: u_admission
     - 3319
     - 0.029
     - 0.1
   * - logic: u_config
     - 1562
     - 0.016
     - 0.0
   * - logic: u_core_reset_sync
     - 5
     - 0.000
     - 0.0
   * - logic: u_apb
     - 417
     - 0.000
     - 0.0
   * - logic: u_apb_reset_sync
     - 4
     - 0.000
     - 0.0
   * - logic: no register in either cone
     - 18
     - 0.000
     - 0.0
   * - hold buffers: functional only
     - 1147
     - 0.030
     - 0.1
   * - hold buffers: scan shift only
     - 606
     - 0.011
     - 0.0
   * - hold buffers: both
     - 1
     - 0.000
     - 0.0
   * - hold buffers: functional pins, hold timed in shift mode only
     - 7
     - 0.000
     - 0.0
   * - tie cells and unused spare cells
     - 840
     - 0.000
     - 0.0
   * - fill, decaps and taps
     - 54528
     - 0.000
     - 0.0
   * - leakage: RVT (_R)
     -
     - 0.094
     - 0.2
   * - leakage: LVT (_L)
     -
     - 0.068
     - 0.2
   * - leakage: SLVT (_SL)
     -
     - 0.101
     - 0.2
   * - total
     -
     - 40.762
     - 100.0

The clock network draws 9.822 mW with the register clock pins, 3.384 mW in its own cells. Logic cells whose cone holds registers of several units are split evenly among them (0.143 mW).

Power census, peak, simulated
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 56 12 16 16

   * - class
     - instances
     - power (mW)
     - share (%)
   * - SRAMs at their specified power
     - 10
     - 28.000
     - 68.7
   * - SRAM read data and outputs
     - 10
     - 0.160
     - 0.4
   * - clock network: root buffers
     - 2
     - 0.020
     - 0.1
   * - clock network: apb_pclk delay chain
     - 6
     - 0.001
     - 0.0
   * - clock network: register tree buffers
     - 428
     - 3.055
     - 7.5
   * - clock network: SRAM trunks
     - 2
     - 0.018
     - 0.0
   * - clock network: SRAM branch buffers, pads and repeaters
     - 31
     - 0.137
     - 0.3
   * - clock network: clock gates of registers
     - 10
     - 0.055
     - 0.1
   * - clock network: clock gates of SRAMs
     - 10
     - 0.098
     - 0.2
   * - clock network: register clock pins
     - 10225
     - 6.359
     - 15.6
   * - register data
     - 10225
     - 0.630
     - 1.5
   * - logic: u_sequencer
     - 11761
     - 0.814
     - 2.0
   * - logic: g_lane[*]
     - 6298
     - 0.505
     - 1.2
   * - logic: u_collector
     - 7856
     - 0.286
     - 0.7
   * - logic: u_binning
     - 4575
     - 0.138
     - 0.3
   * - logic: u_output
     - 2473
     - 0.083
     - 0.2
   * - logic: u_result
     - 7133
     - 0.035
     - 0.1
   * - logic: u_admission
     - 3319
     - 0.029
     - 0.1
   * - logic: u_config
     - 1562
     - 0.016
     - 0.0
   * - logic: u_core_reset_sync
     - 5
     - 0.000
     - 0.0
   * - logic: u_apb
     - 417
     - 0.000
     - 0.0
   * - logic: u_apb_reset_sync
     - 4
     - 0.000
     - 0.0
   * - logic: no register in either cone
     - 18
     - 0.000
     - 0.0
   * - hold buffers: functional only
     - 1147
     - 0.032
     - 0.1
   * - hold buffers: scan shift only
     - 606
     - 0.011
     - 0.0
   * - hold buffers: both
     - 1
     - 0.000
     - 0.0
   * - hold buffers: functional pins, hold timed in shift mode only
     - 7
     - 0.000
     - 0.0
   * - tie cells and unused spare cells
     - 840
     - 0.000
     - 0.0
   * - fill, decaps and taps
     - 0
     - 0.000
     - 0.0
   * - leakage: RVT (_R)
     -
     - 0.094
     - 0.2
   * - leakage: LVT (_L)
     -
     - 0.068
     - 0.2
   * - leakage: SLVT (_SL)
     -
     - 0.101
     - 0.2
   * - total
     -
     - 40.746
     - 100.0

The clock network draws 9.743 mW with the register clock pins, 3.384 mW in its own cells. Logic cells whose cone holds registers of several units are split evenly among them (0.143 mW).

Census, workload, simulated
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 56 12 16 16

   * - class
     - instances
     - power (mW)
     - share (%)
   * - SRAMs at their specified power
     - 10
     - 28.000
     - 68.0
   * - SRAM read data and outputs
     - 10
     - 0.207
     - 0.5
   * - clock network: root buffers
     - 2
     - 0.020
     - 0.0
   * - clock network: apb_pclk delay chain
     - 6
     - 0.001
     - 0.0
   * - clock network: register tree buffers
     - 428
     - 3.089
     - 7.5
   * - clock network: SRAM trunks
     - 2
     - 0.018
     - 0.0
   * - clock network: SRAM branch buffers, pads and repeaters
     - 31
     - 0.137
     - 0.3
   * - clock network: clock gates of registers
     - 10
     - 0.057
     - 0.1
   * - clock network: clock gates of SRAMs
     - 10
     - 0.099
     - 0.2
   * - clock network: register clock pins
     - 10225
     - 6.421
     - 15.6
   * - register data
     - 10225
     - 0.670
     - 1.6
   * - logic: u_sequencer
     - 11761
     - 0.872
     - 2.1
   * - logic: g_lane[*]
     - 6298
     - 0.476
     - 1.2
   * - logic: u_collector
     - 7856
     - 0.390
     - 0.9
   * - logic: u_output
     - 2473
     - 0.145
     - 0.4
   * - logic: u_binning
     - 4575
     - 0.137
     - 0.3
   * - logic: u_result
     - 7133
     - 0.055
     - 0.1
   * - logic: u_admission
     - 3319
     - 0.048
     - 0.1
   * - logic: u_config
     - 1562
     - 0.016
     - 0.0
   * - logic: u_core_reset_sync
     - 5
     - 0.000
     - 0.0
   * - logic: u_apb
     - 417
     - 0.000
     - 0.0
   * - logic: u_apb_reset_sync
     - 4
     - 0.000
     - 0.0
   * - logic: no register in either cone
     - 18
     - 0.000
     - 0.0
   * - hold buffers: functional only
     - 1147
     - 0.053
     - 0.1
   * - hold buffers: scan shift only
     - 606
     - 0.014
     - 0.0
   * - hold buffers: both
     - 1
     - 0.000
     - 0.0
   * - hold buffers: functional pins, hold timed in shift mode only
     - 7
     - 0.000
     - 0.0
   * - tie cells and unused spare cells
     - 840
     - 0.000
     - 0.0
   * - fill, decaps and taps
     - 0
     - 0.000
     - 0.0
   * - leakage: RVT (_R)
     -
     - 0.093
     - 0.2
   * - leakage: LVT (_L)
     -
     - 0.065
     - 0.2
   * - leakage: SLVT (_SL)
     -
     - 0.095
     - 0.2
   * - total
     -
     - 41.179
     - 100.0

The clock network draws 9.843 mW with the register clock pins, 3.422 mW in its own cells. Logic cells whose cone holds registers of several units are split evenly among them (0.158 mW).

Sign-off's groups against the census, peak
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - sign-off group
     - sign-off (mW)
     - census (mW)
   * - clock (cells whose outputs carry a clock)
     - 3.4081
     - 3.4081
   * - sequential (registers)
     - 7.1231
     - 7.1231
   * - macro (SRAMs)
     - 28.1622
     - 28.1622
   * - total
     - 40.7620
     - 40.7620

The census figures of the first two rows include the cells' leakage, as sign-off's groups do.

Power by unit, dynamic
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock pins, peak, sign-off's activity (mW)
     - register data, peak, sign-off's activity (mW)
     - logic, peak, sign-off's activity (mW)
     - clock pins, peak, simulated (mW)
     - register data, peak, simulated (mW)
     - logic, peak, simulated (mW)
     - clock pins, workload, simulated (mW)
     - register data, workload, simulated (mW)
     - logic, workload, simulated (mW)
   * - u_collector
     - 2407
     - 2.330
     - 0.057
     - 0.287
     - 2.252
     - 0.057
     - 0.286
     - 2.246
     - 0.081
     - 0.390
   * - u_sequencer
     - 1529
     - 1.494
     - 0.203
     - 0.814
     - 1.494
     - 0.203
     - 0.814
     - 1.487
     - 0.216
     - 0.872
   * - g_lane[*]
     - 964
     - 0.802
     - 0.326
     - 0.448
     - 0.802
     - 0.334
     - 0.505
     - 0.814
     - 0.310
     - 0.476
   * - u_output
     - 784
     - 0.743
     - 0.025
     - 0.084
     - 0.742
     - 0.025
     - 0.083
     - 0.737
     - 0.042
     - 0.145
   * - u_result
     - 1531
     - 0.692
     - 0.004
     - 0.035
     - 0.691
     - 0.004
     - 0.035
     - 0.724
     - 0.007
     - 0.055
   * - u_admission
     - 1018
     - 0.203
     - 0.008
     - 0.029
     - 0.203
     - 0.008
     - 0.029
     - 0.235
     - 0.013
     - 0.048
   * - u_binning
     - 1205
     - 0.055
     - 0.000
     - 0.138
     - 0.055
     - 0.000
     - 0.138
     - 0.055
     - 0.000
     - 0.137
   * - u_config
     - 615
     - 0.047
     - 0.001
     - 0.016
     - 0.047
     - 0.001
     - 0.016
     - 0.051
     - 0.001
     - 0.016
   * - spare cells
     - 54
     - 0.059
     - 0.000
     - 0.000
     - 0.059
     - 0.000
     - 0.000
     - 0.059
     - 0.000
     - 0.000
   * - u_apb
     - 113
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.000
     - 0.000
   * - u_core_reset_sync
     - 2
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.000
   * - u_apb_reset_sync
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - scan_lockup_latch
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000

Registers that never toggle, peak, sign-off's activity
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock pins (mW)
     - leaf buffer share (mW)
     - clock (mW)
     - data (mW)
   * - u_collector
     - 892
     - 0.911
     - 0.316
     - 1.227
     - 0.000
   * - u_sequencer
     - 636
     - 0.623
     - 0.244
     - 0.867
     - 0.000
   * - u_result
     - 866
     - 0.560
     - 0.214
     - 0.774
     - 0.000
   * - g_lane[*]
     - 420
     - 0.363
     - 0.140
     - 0.503
     - 0.000
   * - u_admission
     - 510
     - 0.090
     - 0.038
     - 0.127
     - 0.000
   * - spare cells
     - 54
     - 0.059
     - 0.027
     - 0.086
     - 0.000
   * - u_config
     - 580
     - 0.043
     - 0.018
     - 0.061
     - 0.000
   * - u_binning
     - 1192
     - 0.042
     - 0.019
     - 0.061
     - 0.000
   * - u_apb
     - 113
     - 0.011
     - 0.004
     - 0.015
     - 0.000
   * - u_output
     - 5
     - 0.005
     - 0.002
     - 0.007
     - 0.000
   * - u_core_reset_sync
     - 2
     - 0.002
     - 0.001
     - 0.003
     - 0.000
   * - scan_lockup_latch
     - 1
     - 0.000
     - 0.001
     - 0.001
     - 0.000
   * - u_apb_reset_sync
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - all
     - 5273
     - 2.709
     - 1.024
     - 3.733
     - 0.000

The 15 largest register groups by clock power:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - clock (mW)
   * - ``u_collector.packed_index``
     - 824
     - 1.132
   * - ``u_result.refs``
     - 430
     - 0.609
   * - ``g_lane[*].u_lane.square_carry_e4``
     - 228
     - 0.273
   * - ``g_lane[*].u_lane.square_sum_e4``
     - 192
     - 0.230
   * - ``u_sequencer.s2_square``
     - 138
     - 0.207
   * - ``u_sequencer.lane_centroid``
     - 104
     - 0.149
   * - ``u_sequencer.centroid``
     - 104
     - 0.145
   * - ``u_sequencer.s1_distance``
     - 66
     - 0.105
   * - ``u_result.complete``
     - 46
     - 0.065
   * - ``u_result.free_vector``
     - 46
     - 0.064
   * - ``u_collector.held_index``
     - 44
     - 0.061
   * - ``u_sequencer.s0_cell``
     - 41
     - 0.058
   * - ``u_sequencer.e1_beats``
     - 36
     - 0.051
   * - ``u_sequencer.stream_left``
     - 36
     - 0.050
   * - ``u_admission.in_centroid``
     - 26
     - 0.040

Registers that never toggle, peak, simulated
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock pins (mW)
     - leaf buffer share (mW)
     - clock (mW)
     - data (mW)
   * - u_collector
     - 968
     - 0.906
     - 0.343
     - 1.249
     - 0.000
   * - u_sequencer
     - 674
     - 0.665
     - 0.259
     - 0.924
     - 0.000
   * - u_result
     - 1083
     - 0.572
     - 0.219
     - 0.791
     - 0.000
   * - g_lane[*]
     - 424
     - 0.366
     - 0.142
     - 0.508
     - 0.000
   * - u_admission
     - 526
     - 0.090
     - 0.038
     - 0.129
     - 0.000
   * - spare cells
     - 54
     - 0.059
     - 0.027
     - 0.086
     - 0.000
   * - u_binning
     - 1193
     - 0.043
     - 0.019
     - 0.063
     - 0.000
   * - u_config
     - 580
     - 0.043
     - 0.018
     - 0.061
     - 0.000
   * - u_apb
     - 113
     - 0.011
     - 0.004
     - 0.015
     - 0.000
   * - u_output
     - 6
     - 0.006
     - 0.002
     - 0.008
     - 0.000
   * - u_core_reset_sync
     - 2
     - 0.002
     - 0.001
     - 0.003
     - 0.000
   * - scan_lockup_latch
     - 1
     - 0.000
     - 0.001
     - 0.001
     - 0.000
   * - u_apb_reset_sync
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - all
     - 5626
     - 2.764
     - 1.073
     - 3.837
     - 0.000

The 15 largest register groups by clock power:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - clock (mW)
   * - ``u_collector.packed_index``
     - 900
     - 1.154
   * - ``u_result.refs``
     - 430
     - 0.609
   * - ``g_lane[*].u_lane.square_carry_e4``
     - 228
     - 0.273
   * - ``g_lane[*].u_lane.square_sum_e4``
     - 192
     - 0.230
   * - ``u_sequencer.s2_square``
     - 144
     - 0.216
   * - ``u_sequencer.lane_centroid``
     - 104
     - 0.149
   * - ``u_sequencer.centroid``
     - 104
     - 0.145
   * - ``u_sequencer.s1_distance``
     - 72
     - 0.116
   * - ``u_result.complete``
     - 46
     - 0.065
   * - ``u_result.free_vector``
     - 46
     - 0.064
   * - ``u_collector.held_index``
     - 44
     - 0.061
   * - ``u_sequencer.s0_cell``
     - 41
     - 0.058
   * - ``u_sequencer.e1_beats``
     - 40
     - 0.056
   * - ``u_sequencer.stream_left``
     - 36
     - 0.050
   * - ``u_result.queue``
     - 554
     - 0.043

Registers that never toggle, workload, simulated
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock pins (mW)
     - leaf buffer share (mW)
     - clock (mW)
     - data (mW)
   * - u_collector
     - 975
     - 0.910
     - 0.346
     - 1.256
     - 0.000
   * - u_result
     - 1003
     - 0.586
     - 0.223
     - 0.809
     - 0.000
   * - u_sequencer
     - 594
     - 0.573
     - 0.226
     - 0.799
     - 0.000
   * - g_lane[*]
     - 412
     - 0.361
     - 0.140
     - 0.501
     - 0.000
   * - u_admission
     - 492
     - 0.105
     - 0.043
     - 0.148
     - 0.000
   * - spare cells
     - 54
     - 0.059
     - 0.027
     - 0.086
     - 0.000
   * - u_config
     - 579
     - 0.046
     - 0.019
     - 0.065
     - 0.000
   * - u_binning
     - 1192
     - 0.042
     - 0.019
     - 0.061
     - 0.000
   * - u_apb
     - 113
     - 0.011
     - 0.004
     - 0.015
     - 0.000
   * - u_output
     - 8
     - 0.008
     - 0.003
     - 0.011
     - 0.000
   * - u_core_reset_sync
     - 2
     - 0.002
     - 0.001
     - 0.003
     - 0.000
   * - scan_lockup_latch
     - 1
     - 0.000
     - 0.001
     - 0.001
     - 0.000
   * - u_apb_reset_sync
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - all
     - 5427
     - 2.702
     - 1.052
     - 3.754
     - 0.000

The 15 largest register groups by clock power:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - clock (mW)
   * - ``u_collector.packed_index``
     - 903
     - 1.156
   * - ``u_result.refs``
     - 430
     - 0.609
   * - ``g_lane[*].u_lane.square_carry_e4``
     - 216
     - 0.262
   * - ``g_lane[*].u_lane.square_sum_e4``
     - 192
     - 0.234
   * - ``u_sequencer.s2_square``
     - 108
     - 0.162
   * - ``u_sequencer.lane_centroid``
     - 104
     - 0.149
   * - ``u_sequencer.centroid``
     - 104
     - 0.145
   * - ``u_sequencer.s1_distance``
     - 48
     - 0.073
   * - ``u_result.complete``
     - 46
     - 0.065
   * - ``u_result.free_vector``
     - 46
     - 0.064
   * - ``u_result.queue``
     - 475
     - 0.062
   * - ``u_collector.held_index``
     - 44
     - 0.061
   * - ``u_sequencer.s0_cell``
     - 41
     - 0.058
   * - ``u_sequencer.e1_beats``
     - 40
     - 0.056
   * - ``u_admission.u_scoreboard.key``
     - 416
     - 0.055

Leakage by class and flavour, peak
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - class
     - RVT (_R) (mW)
     - LVT (_L) (mW)
     - SLVT (_SL) (mW)
     - all (mW)
     - LVT and SLVT cells on data paths
     - saved by all of them in RVT (mW)
   * - data path logic
     - 0.0578
     - 0.0326
     - 0.0770
     - 0.1675
     - 4261
     - 0.1031
   * - registers
     - 0.0335
     - 0.0084
     - 0.0203
     - 0.0623
     - 464
     - 0.0270
   * - clock network
     - 0.0000
     - 0.0203
     - 0.0037
     - 0.0239
     - 0
     - 0.0000
   * - ties and spares
     - 0.0000
     - 0.0069
     - 0.0000
     - 0.0069
     - 0
     - 0.0000
   * - hold buffers
     - 0.0029
     - 0.0000
     - 0.0000
     - 0.0029
     - 0
     - 0.0000
   * - physical
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
     - 0
     - 0.0000
   * - all
     - 0.0943
     - 0.0682
     - 0.1010
     - 0.2634
     - 4725
     - 0.1301

Hold buffers
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - dynamic, peak, sign-off's activity (mW)
     - dynamic, peak, simulated (mW)
     - dynamic, workload, simulated (mW)
     - leakage (mW)
   * - functional only
     - 1147
     - 0.0296
     - 0.0319
     - 0.0531
     - 0.0022
   * - scan shift only
     - 606
     - 0.0113
     - 0.0112
     - 0.0144
     - 0.0007
   * - both
     - 1
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - functional pins, hold timed in shift mode only
     - 7
     - 0.0001
     - 0.0001
     - 0.0001
     - 0.0000

Levers
^^^^^^

.. list-table::
   :header-rows: 1

   * - lever
     - at most, peak, sign-off's activity (mW)
     - at most, peak, simulated (mW)
     - at most, workload, simulated (mW)
   * - clock gates on the binning registers that never toggle
     - 0.061
     - 0.063
     - 0.061
   * - clock gates on the configuration and status registers that never toggle
     - 0.076
     - 0.076
     - 0.080
   * - clock gates on every register that never toggles
     - 3.733
     - 3.837
     - 3.754
   * - every LVT and SLVT cell on the data paths in RVT
     - 0.130
     - 0.130
     - 0.130
   * - no scan shift hold buffer (chains ordered by clock arrival)
     - 0.012
     - 0.012
     - 0.015

A clock gate returns the clock pin power of its registers and their share of the leaf buffers that drive them, by count of loads, less its own power, which is not counted here. A register counts as never toggling when its outputs hold still through the window.

Simulated runs
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - cycles
     - lane duty (%)
     - bank duty (%)
     - power of the cells (mW)
   * - ``+test=peak``
     - 5636.524 to 9902.685
     - 4553
     - 75.9
     - 38.0
     - 12.746
   * - ``+test=workload``
     - 5614.973 to 10671.025
     - 5396
     - 72.3
     - 36.1
     - 13.179

Agreement with sign-off
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - power of the cells
     - mW
     - difference (%)
   * - the timer on sign-off's activity
     - 12.761952
     -
   * - sum of sign-off's table of power by instance
     - 12.761952
     - +0.0000
   * - sign-off's power_mw less the specified SRAM power
     - 12.761952
     - +0.0000
   * - the timer on the simulated +test=peak
     - 12.746398
     - -0.1219
   * - the timer on the simulated +test=workload
     - 13.179453
     -

