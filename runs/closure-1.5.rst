Worst paths of the 1.5 layout at 0.833 ns
=========================================

This record lists the worst setup and hold paths of the release 1.5 layout at
the 1.2 GHz grade by class, every endpoint under the release's targets
(+25 ps setup at SS, +14 ps hold at FF and SS), the buffers that repair
added, the hold buffers by the paths that they serve, the SRAM clock arrivals
at each corner, the SRAM paths and the timing of every clock gate's enable.
It comes from ``make closure-report SIGNOFF_NAME=captiva_bq_1200`` (the
functional SDC at ``SPEED_GRADE`` 1200, the Makefile's default) in the record
run's checkout of commit 3488465, with ``CLOSURE_SPEF`` set to sign-off's own
parasitics of that run for ``captiva_bq_1200``
(``build/signoff/captiva_bq_1200/parasitics/SS.spef``, ``TT.spef`` and
``FF.spef``) and ``CLOSURE_SIGNOFF`` to its ``report.json``. The release
run's layout is the same file (``runs/base-1.5.sha256``). The record of
release 1.4 is ``closure-1.4.rst``, at 0.937 ns.

Setup misses the +25 ps target on one class only: the ``grp_ready`` paths
into the output head, 37 endpoints from +5.6 ps here (+6.5 ps at sign-off,
whose port budgets count from the register nearest the mean clock arrival)
to +25 ps, with a median of +11.5 ps. Every other class keeps +25 ps or more;
``speed-1.5.rst`` (The 1.5 layout) gives the worst path of each class. No
endpoint misses the hold target in either mode. The worst hold paths at FF
are APB data inputs (+14.5 ps, ``apb_pwdata[10]`` into ``u_apb``), then
``grp_ready`` into ``spare_valid`` (+14.9 ps) and scan inputs between entry
flops of the output head (+15.1 ps).

The group port paths, both directions
-------------------------------------

At sign-off (``captiva_bq_1200``, SS unless named):

.. list-table::
   :header-rows: 1

   * - path
     - setup (ps)
     - hold (ps)
   * - ``grp_ready`` to the head's select copies (``u_output.read_odd[3]``)
     - +6.5 (TT +52.9, FF +79.8)
     -
   * - ``grp_ready`` to ``u_output.spare_valid``
     -
     - +22.6 at SS, +14.9 at FF (this report)
   * - head entry ``u_output.odd_entry[194]`` through its mux to ``grp_data[194]``
     - +25.5
     -
   * - select copy ``u_output.read_odd[40]`` to ``grp_data[297]``
     -
     - +83.9 at SS, +42.9 at FF

The input side is the missed target. ``grp_ready`` reaches 46 select copies
and the handshake flops through a buffer tree, and its port delay counts from
a register whose clock shares only the first three levels of the tree with
the copies; that uncommon part is derated with no reconvergence credit
(about 35 ps at SS). The output side meets +25 ps by 0.5 ps, each output
launching from a mux beside its pin. ``speed-1.5.rst`` (Attempts on the
grp_ready paths) gives the attempts.

The SRAM paths by macro
-----------------------

Worst slack in ps, functional mode: read (the macro's outputs to the
registers), write (registers to the macro's inputs) and the enable of the
macro's clock gate, setup at SS and hold at FF, from the tables below.

.. list-table::
   :header-rows: 1

   * - macro
     - read setup
     - write setup
     - gate enable setup
     - read hold
     - write hold
     - gate enable hold
   * - ``u_bank0``
     - +43.6
     - +65.2
     - +184.1
     - +163.0
     - +25.9
     - +98.6
   * - ``u_bank1``
     - +31.1
     - +59.5
     - +188.0
     - +162.4
     - +27.5
     - +110.3
   * - ``u_bank2``
     - +43.5
     - +58.8
     - +98.4
     - +149.7
     - +46.2
     - +153.3
   * - ``u_bank3``
     - +53.1
     - +33.7
     - +95.9
     - +144.9
     - +60.2
     - +177.2
   * - ``u_result0``
     - +471.4
     - +82.3
     - +126.8
     - +155.0
     - +20.1
     - +201.2
   * - ``u_result1``
     - +478.8
     - +155.7
     - +140.7
     - +150.9
     - +33.2
     - +203.5
   * - ``u_table0``
     - +30.6
     - +47.8
     - +116.8
     - +138.0
     - +50.9
     - +159.2
   * - ``u_table1``
     - +56.3
     - +38.4
     - +85.5
     - +126.9
     - +56.5
     - +175.4
   * - ``u_table2``
     - +34.6
     - +36.6
     - +76.5
     - +117.7
     - +55.9
     - +189.0
   * - ``u_table3``
     - +43.4
     - +32.3
     - +78.3
     - +114.2
     - +71.5
     - +196.8

The weakest SRAM path is table 0's read into the sequencer's candidate
registers (+30.6 ps), then bank 1's read into lane 1 (+31.1 ps) and table 3's
write (+32.3 ps); the weakest gate enable is table 2's (+76.5 ps), against
+2.8 ps in the trial of the 1.4 RTL (``speed-1.5.rst``). Every SRAM lead is
within 15 ps of its target (table below and ``make clock-report``).

Hold buffers
------------

The layout holds 1,687 hold buffers, against 817 in 1.4: 747 serve
functional paths alone (451 in 1.4), 923 scan shift paths alone (361) and 17
reach D pins whose hold only the shift mode times. 661 of the shift-only
buffers end in ``u_output``, whose 732 entry flops now stand in the head's
12 um band on the east edge beside their pins, where the chains, ordered by
clock arrival, join neighbours with short wires and little skew, so that a
scan path has almost nothing but the flop's clock-to-output to meet the
16 ps hold margin; that is the likely cause, not a measured split. The census
walks each buffer's fan-out and fan-in to the timing endpoints and asks the
timer whether each mode times hold through it, as in 1.4. At peak the hold
buffers draw 0.026 mW at 1.2 GHz and 0.024 mW at 1.067 GHz
(``make power-census``).

Tables
------

.. Generated by scripts/closure_classes.py from the runs of scripts/closure_report.tcl.

Setup, func mode, SS
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 50

   * - class
     - paths
     - slack (ps)
     - worst path
   * - port grp_ready to u_output
     - 10
     - 5.6, 6.8, 7.1, 7.3, 7.4, 7.8, 7.9, 8.0, 8.4, 8.5
     - ``grp_ready`` to ``u_output.read_odd[3]$_DFF_P_/D``

Setup, shift mode, SS
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 50

   * - class
     - paths
     - slack (ps)
     - worst path
   * - port apb_paddr to u_apb
     - 10
     - 3994.6, 4017.9, 4025.6, 4025.6, 4025.9, 4026.0, 4026.2, 4026.4, 4026.5, 4027.3
     - ``apb_paddr[2]`` to ``u_apb.staging[64]$_DFFE_PP_/D``

Hold, func mode, FF
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 50

   * - class
     - paths
     - slack (ps)
     - worst path
   * - port apb_pwdata to u_apb
     - 3
     - 14.5, 14.7, 15.4
     - ``apb_pwdata[10]`` to ``u_apb.staging[81]$_DFFE_PP_/D``
   * - port grp_ready to u_output
     - 1
     - 14.9
     - ``grp_ready`` to ``u_output.spare_valid$_SDFF_PP0_/D``
   * - u_output to u_output
     - 6
     - 15.1, 15.2, 15.3, 15.3, 15.4, 15.4
     - ``u_output.even_entry[251]$_DFFE_PP_/QN`` to ``u_output.even_entry[33]$_DFFE_PP_/SI``

Hold, shift mode, FF
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 50

   * - class
     - paths
     - slack (ps)
     - worst path
   * - port apb_pwdata to u_apb
     - 3
     - 14.5, 14.7, 15.4
     - ``apb_pwdata[10]`` to ``u_apb.staging[81]$_DFFE_PP_/D``
   * - port grp_ready to u_output
     - 1
     - 14.9
     - ``grp_ready`` to ``u_output.spare_valid$_SDFF_PP0_/D``
   * - u_output to u_output
     - 6
     - 15.1, 15.2, 15.3, 15.3, 15.4, 15.4
     - ``u_output.even_entry[251]$_DFFE_PP_/QN`` to ``u_output.even_entry[33]$_DFFE_PP_/SI``

Setup endpoints under +25.0 ps, func mode, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 50 10 15 15

   * - class
     - endpoints
     - worst slack (ps)
     - median slack (ps)
   * - port grp_ready to u_output
     - 37
     - 5.6
     - 11.5

Setup endpoints under +25.0 ps, shift mode, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No endpoint has setup slack under +25.0 ps.

Hold endpoints under +14.0 ps, func mode, FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No endpoint has hold slack under +14.0 ps.

Hold endpoints under +14.0 ps, shift mode, FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No endpoint has hold slack under +14.0 ps.

Hold endpoints under +14.0 ps, func mode, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No endpoint has hold slack under +14.0 ps.

Hold endpoints under +14.0 ps, shift mode, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No endpoint has hold slack under +14.0 ps.

Buffers added by repair
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - instance names
     - instances
     - buffers
     - inverters
   * - ``hold*``
     - 1687
     - 1687
     - 0
   * - ``rebuffer*``
     - 1582
     - 345
     - 1237
   * - ``split*``
     - 0
     - 0
     - 0
   * - ``wire*``
     - 0
     - 0
     - 0
   * - ``load_slew*``
     - 668
     - 668
     - 0
   * - repair other than hold
     - 2250
     - 1013
     - 1237

Hold buffers by the paths they serve
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout holds 1687 hold buffers (cells named ``hold*``). A buffer serves a path that runs through it to a timing endpoint: functional paths end at D pins, SRAM inputs, clock gate enables and output ports and count where mode func times their hold, shift paths end at SI pins and scan ports and count where mode shift times it.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - class
     - buffers
     - share (%)
   * - functional only
     - 747
     - 44.3
   * - scan shift only
     - 923
     - 54.7
   * - functional pins, hold timed in shift mode only
     - 17
     - 1.0
   * - all
     - 1687
     - 100.0

Hold buffers by endpoint kind and mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each row counts the buffers through which the mode times hold paths to endpoints of the kind. A buffer with endpoints of several kinds counts in each of their rows.

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - buffers reaching it
     - timed in func
     - timed in shift
   * - D
     - 614
     - 597
     - 614
   * - SI
     - 923
     - 923
     - 923
   * - SRAM input
     - 192
     - 192
     - 192

Hold buffers by endpoint kind and class
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - endpoint kinds
     - functional only
     - scan shift only
     - functional pins, hold timed in shift mode only
     - buffers
   * - SI
     - 0
     - 923
     - 0
     - 923
   * - D
     - 555
     - 0
     - 17
     - 572
   * - SRAM input
     - 150
     - 0
     - 0
     - 150
   * - D, SRAM input
     - 42
     - 0
     - 0
     - 42
   * - all buffers
     - 747
     - 923
     - 17
     - 1687

Hold buffers by the unit at the end of their paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - end unit
     - functional only
     - scan shift only
     - functional pins, hold timed in shift mode only
     - buffers
   * - u_output
     - 0
     - 661
     - 0
     - 661
   * - u_config
     - 233
     - 18
     - 17
     - 268
   * - u_binning
     - 184
     - 24
     - 0
     - 208
   * - u_admission
     - 154
     - 14
     - 0
     - 168
   * - u_sequencer
     - 2
     - 111
     - 0
     - 113
   * - u_bank* (SRAM)
     - 109
     - 0
     - 0
     - 109
   * - u_result* (SRAM)
     - 83
     - 0
     - 0
     - 83
   * - u_collector
     - 8
     - 47
     - 0
     - 55
   * - g_lane[*]
     - 0
     - 26
     - 0
     - 26
   * - u_result
     - 0
     - 19
     - 0
     - 19
   * - u_apb
     - 10
     - 1
     - 0
     - 11
   * - u_apb_reset_sync
     - 3
     - 2
     - 0
     - 5
   * - u_core_reset_sync
     - 3
     - 0
     - 0
     - 3
   * - all buffers
     - 747
     - 923
     - 17
     - 1687

Hold buffers by the unit at the start of their paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A buffer whose paths start in several units counts in the row of each.

.. list-table::
   :header-rows: 1

   * - start unit
     - functional only
     - scan shift only
     - functional pins, hold timed in shift mode only
     - buffers
   * - u_output
     - 0
     - 667
     - 0
     - 667
   * - u_config
     - 235
     - 18
     - 17
     - 270
   * - u_binning
     - 151
     - 27
     - 0
     - 178
   * - u_admission
     - 153
     - 8
     - 0
     - 161
   * - port qry_data
     - 154
     - 0
     - 0
     - 154
   * - port pt_data
     - 139
     - 0
     - 0
     - 139
   * - u_collector
     - 91
     - 41
     - 0
     - 132
   * - u_sequencer
     - 7
     - 110
     - 0
     - 117
   * - g_lane[*]
     - 0
     - 30
     - 0
     - 30
   * - u_bank* (SRAM)
     - 24
     - 0
     - 0
     - 24
   * - u_core_reset_sync
     - 10
     - 3
     - 0
     - 13
   * - u_result
     - 0
     - 11
     - 0
     - 11
   * - port apb_pwdata
     - 10
     - 0
     - 0
     - 10
   * - port scan_in
     - 0
     - 8
     - 0
     - 8
   * - port apb_paddr
     - 4
     - 0
     - 0
     - 4
   * - port apb_penable
     - 4
     - 0
     - 0
     - 4
   * - port apb_psel
     - 4
     - 0
     - 0
     - 4
   * - port apb_pwrite
     - 4
     - 0
     - 0
     - 4
   * - u_apb
     - 4
     - 0
     - 0
     - 4
   * - u_apb_reset_sync
     - 4
     - 0
     - 0
     - 4
   * - port apb_presetn
     - 3
     - 0
     - 0
     - 3
   * - port rst_n
     - 3
     - 0
     - 0
     - 3
   * - port pt_valid
     - 2
     - 0
     - 0
     - 2
   * - all buffers
     - 747
     - 923
     - 17
     - 1687

The timer listed the timed paths through a sample of the buffers (100 in mode func, 100 in mode shift) and agreed with the census on each.

SRAM clock arrival, func mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS arrival, lead (ps)
     - TT arrival, lead (ps)
     - FF arrival, lead (ps)
     - target lead (ps)
     - lead less target, SS (ps)
   * - clk registers, mean
     - 253.8
     - 191.9
     - 157.4
     -
     -
   * - ``u_bank0.u_macro/clk``
     - 231.9, 22.0
     - 168.7, 23.2
     - 133.5, 23.9
     - 20.0
     - +2.0
   * - ``u_bank1.u_macro/clk``
     - 223.5, 30.4
     - 162.5, 29.4
     - 128.4, 29.0
     - 30.0
     - +0.4
   * - ``u_bank2.u_macro/clk``
     - 194.6, 59.2
     - 138.6, 53.3
     - 107.4, 50.0
     - 60.0
     - -0.8
   * - ``u_bank3.u_macro/clk``
     - 181.0, 72.9
     - 128.2, 63.7
     - 99.8, 57.6
     - 65.0
     - +7.9
   * - ``u_result0.u_macro/clk``
     - 203.8, 50.1
     - 152.0, 40.0
     - 123.3, 34.0
     - 45.0
     - +5.1
   * - ``u_result1.u_macro/clk``
     - 221.8, 32.1
     - 156.8, 35.2
     - 120.8, 36.6
     - 25.0
     - +7.1
   * - ``u_table0.u_macro/clk``
     - 176.6, 77.2
     - 133.4, 58.5
     - 109.2, 48.2
     - 80.0
     - -2.8
   * - ``u_table1.u_macro/clk``
     - 170.2, 83.7
     - 127.4, 64.6
     - 103.9, 53.4
     - 85.0
     - -1.3
   * - ``u_table2.u_macro/clk``
     - 160.1, 93.8
     - 114.1, 77.8
     - 88.9, 68.4
     - 95.0
     - -1.2
   * - ``u_table3.u_macro/clk``
     - 160.4, 93.4
     - 114.9, 77.1
     - 90.3, 67.1
     - 95.0
     - -1.6

SRAM paths, worst slack (ps), func mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - clock pin
     - read setup, SS
     - write setup, SS
     - read hold, FF
     - write hold, FF
     - lead for equal setup, SS
   * - ``u_bank0.u_macro/clk``
     - 43.6
     - 65.2
     - 163.0
     - 25.9
     - 32.8
   * - ``u_bank1.u_macro/clk``
     - 31.1
     - 59.5
     - 162.4
     - 27.5
     - 44.6
   * - ``u_bank2.u_macro/clk``
     - 43.5
     - 58.8
     - 149.7
     - 46.2
     - 66.9
   * - ``u_bank3.u_macro/clk``
     - 53.1
     - 33.7
     - 144.9
     - 60.2
     - 63.1
   * - ``u_result0.u_macro/clk``
     - 471.4
     - 82.3
     - 155.0
     - 20.1
     - -144.5
   * - ``u_result1.u_macro/clk``
     - 478.8
     - 155.7
     - 150.9
     - 33.2
     - -129.5
   * - ``u_table0.u_macro/clk``
     - 30.6
     - 47.8
     - 138.0
     - 50.9
     - 85.8
   * - ``u_table1.u_macro/clk``
     - 56.3
     - 38.4
     - 126.9
     - 56.5
     - 74.7
   * - ``u_table2.u_macro/clk``
     - 34.6
     - 36.6
     - 117.7
     - 55.9
     - 94.8
   * - ``u_table3.u_macro/clk``
     - 43.4
     - 32.3
     - 114.2
     - 71.5
     - 87.9

Clock gate enables
^^^^^^^^^^^^^^^^^^

Worst setup at SS and hold at FF, SS over the modes func, shift; the gate's clock arrives earlier than the mean of the clk registers by the given time at SS (func mode), which the enable path loses.

.. list-table::
   :header-rows: 1

   * - gate
     - setup (ps)
     - hold (ps)
     - gate clock early (ps)
     - worst setup start, SS
   * - ``u_table2.u_clock_gate.u_icg``
     - 76.5
     - 189.0
     - 133.8
     - ``u_sequencer.candidate_valid[6]$_SDFF_PP0_/QN``
   * - ``u_table3.u_clock_gate.u_icg``
     - 78.3
     - 196.8
     - 137.4
     - ``u_sequencer.candidate[96]$_DFFE_PP_/QN``
   * - ``u_table1.u_clock_gate.u_icg``
     - 85.5
     - 175.4
     - 121.8
     - ``u_sequencer.candidate_valid[6]$_SDFF_PP0_/QN``
   * - ``u_config.u_config_clock_gate.u_icg``
     - 91.1
     - 197.8
     - 111.8
     - ``u_collector.marker_stage[35]$_SDFF_PP0_/QN``
   * - ``u_bank3.u_clock_gate.u_icg``
     - 95.9
     - 177.2
     - 115.4
     - ``u_binning.m_hold$_SDFF_PP0_/QN``
   * - ``u_bank2.u_clock_gate.u_icg``
     - 98.4
     - 153.3
     - 99.1
     - ``u_binning.grouping_open$_SDFF_PP0_/QN``
   * - ``u_config.u_counter_clock_gate.u_icg``
     - 105.6
     - 93.1
     - 39.6
     - ``u_collector.marker_stage[35]$_SDFF_PP0_/QN``
   * - ``u_admission.u_scoreboard.u_clock_gate.u_icg``
     - 106.7
     - 199.9
     - 90.2
     - ``u_sequencer.busy[2]$_SDFFE_PP0P_/QN``
   * - ``u_table0.u_clock_gate.u_icg``
     - 116.8
     - 159.2
     - 114.6
     - ``u_sequencer.candidate_valid[6]$_SDFF_PP0_/QN``
   * - ``u_result0.u_clock_gate.u_icg``
     - 126.8
     - 201.2
     - 89.7
     - ``u_collector.buffer_head$_SDFFE_PP0P_/QN``
   * - ``u_result1.u_clock_gate.u_icg``
     - 140.7
     - 203.5
     - 72.2
     - ``u_collector.buffer_head$_SDFFE_PP0P_/QN``
   * - ``u_binning.u_clock_gate.u_icg``
     - 180.9
     - 142.5
     - 115.1
     - ``u_core_reset_sync.stage2_q$_DFF_P_/QN``
   * - ``u_bank0.u_clock_gate.u_icg``
     - 184.1
     - 98.6
     - 61.4
     - ``u_binning.grouping_open$_SDFF_PP0_/QN``
   * - ``u_bank1.u_clock_gate.u_icg``
     - 188.0
     - 110.3
     - 70.1
     - ``u_binning.m_hold$_SDFF_PP0_/QN``
   * - ``u_result.u_clock_gate.u_icg``
     - 195.0
     - 208.8
     - 83.5
     - ``u_result.occupancy[6]$_SDFF_PP0_/QN``
   * - ``u_sequencer.u_config_clock_gate.u_icg``
     - 232.2
     - 77.0
     - 42.2
     - ``u_core_reset_sync.stage2_q$_DFF_P_/QN``
   * - ``g_lane[0].u_lane.u_clock_gate.u_icg``
     - 355.4
     - 117.7
     - 86.6
     - ``u_sequencer.lane_mask[1]$_DFFE_PP_/QN``
   * - ``g_lane[3].u_lane.u_clock_gate.u_icg``
     - 366.1
     - 98.5
     - 68.9
     - ``u_sequencer.lane_mask[7]$_DFFE_PP_/QN``
   * - ``g_lane[2].u_lane.u_clock_gate.u_icg``
     - 412.3
     - 99.7
     - 68.6
     - ``u_sequencer.lane_mask[5]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.u_clock_gate.u_icg``
     - 456.5
     - 98.3
     - 71.5
     - ``u_sequencer.lane_mask[2]$_DFFE_PP_/QN``

Against sign-off
^^^^^^^^^^^^^^^^

Sign-off verdict PASS, same layout: yes.

.. list-table::
   :header-rows: 1

   * - worst slack
     - this report (ps)
     - sign-off (ps)
     - difference (ps)
   * - setup, func, SS
     - +5.6
     - +6.5
     - -0.9
   * - setup, shift, SS
     - +3994.6
     - +3994.6
     - +0.0
   * - hold, func, FF
     - +14.5
     - +14.5
     - +0.0
   * - hold, shift, FF
     - +14.5
     - +14.5
     - +0.0
