Worst paths of the 1.4 layout
=============================

This record lists the worst setup and hold paths of the release 1.4 layout by
class, every endpoint under the release's targets (+25 ps setup at SS, +14 ps
hold at FF and SS), the buffers that repair added, the hold buffers by the
paths that they serve, the SRAM clock arrivals at each corner and the timing
of every clock gate's enable. It comes from ``make closure-report`` in the
record run's checkout of commit a5e4a4c, with ``CLOSURE_SPEF`` set to
sign-off's own parasitics of that run (``build/signoff/captiva_bq/parasitics/``
``SS.spef``, ``TT.spef`` and ``FF.spef``) and ``CLOSURE_SIGNOFF`` to that
run's ``report.json``. The release run's layout is the same file. The record
of release 1.3 is ``closure-1.3.rst``.

No endpoint misses either target in either mode. The worst setup paths are
the ``grp_ready`` paths into ``u_output`` (+33.6 ps here, +34.1 ps at
sign-off, which takes its port budgets from the register nearest the mean
clock arrival on this layout), as in 1.3. The leakage step moves cells to RVT
down to each stage's repair margin, so many more paths lie near it than in
1.3, but none under +25 ps. The worst hold paths at FF are scan shift paths
(+15.3 ps, ``u_binning.skid_point[20]`` to an SI pin in the sequencer) and
APB input paths.

Hold buffers
------------

The layout holds 817 hold buffers, against 1,771 in 1.3, because the clock
step orders the scan chains by clock arrival before hold repair (review row
F2). 451 serve functional paths alone, 361 scan shift paths alone (1,242 in
1.3), none both, and 5 reach D pins whose hold only the shift mode times (the
``apb_pclk`` to ``clk`` crossings in ``u_config``). The shift-only buffers
that stay mostly serve flops of one leaf, whose clock-to-output and wire
alone fall short of the 16 ps hold margin with no skew to help, which no
order can change. The census walks each buffer's fan-out and fan-in to the
timing endpoints and asks the timer whether each mode times hold through it,
as in 1.3.

Clock gate enables
------------------

A gate's clock pin sits earlier in the tree than the registers that launch
its enable, so an enable path loses the gate's lead on the registers' mean
(49 to 135 ps at SS) against a register-to-register path. The SRAM gates'
enables come from the sequencer and bind: the worst, ``u_table3``'s, keeps
+35.9 ps of setup at SS. The seven register group gates all keep more than
+100 ps, because their enables come from registers through a few gates. The
table below gives every gate.

Worst setup at SS and hold at FF, SS over the modes func, shift; the gate's clock arrives earlier than the mean of the clk registers by the given time at SS (func mode), which the enable path loses.

.. list-table::
   :header-rows: 1

   * - gate
     - setup (ps)
     - hold (ps)
     - gate clock early (ps)
     - worst setup start, SS
   * - ``u_table3.u_clock_gate.u_icg``
     - 35.9
     - 199.6
     - 135.2
     - ``u_sequencer.e1_context[7]$_DFFE_PP_/QN``
   * - ``u_table2.u_clock_gate.u_icg``
     - 39.8
     - 197.3
     - 120.3
     - ``u_sequencer.busy[3]$_SDFFE_PP0P_/QN``
   * - ``u_table0.u_clock_gate.u_icg``
     - 46.7
     - 171.5
     - 117.8
     - ``u_sequencer.busy[3]$_SDFFE_PP0P_/QN``
   * - ``u_table1.u_clock_gate.u_icg``
     - 48.1
     - 174.7
     - 122.7
     - ``u_sequencer.e1_context[2]$_DFFE_PP_/QN``
   * - ``u_bank3.u_clock_gate.u_icg``
     - 48.9
     - 164.6
     - 97.0
     - ``u_sequencer.e1_context[2]$_DFFE_PP_/QN``
   * - ``u_bank2.u_clock_gate.u_icg``
     - 49.8
     - 174.5
     - 115.9
     - ``u_sequencer.e1_context[7]$_DFFE_PP_/QN``
   * - ``u_bank1.u_clock_gate.u_icg``
     - 53.6
     - 117.4
     - 96.4
     - ``u_sequencer.e1_context[7]$_DFFE_PP_/QN``
   * - ``u_bank0.u_clock_gate.u_icg``
     - 58.7
     - 125.3
     - 85.5
     - ``u_sequencer.e1_context[4]$_DFFE_PP_/QN``
   * - ``u_config.u_config_clock_gate.u_icg``
     - 135.6
     - 205.6
     - 120.4
     - ``u_sequencer.busy[3]$_SDFFE_PP0P_/QN``
   * - ``u_result1.u_clock_gate.u_icg``
     - 160.1
     - 224.4
     - 95.0
     - ``u_collector.buffer_valid[1]$_SDFFE_PP0P_/QN``
   * - ``u_result.u_clock_gate.u_icg``
     - 168.1
     - 181.5
     - 103.0
     - ``u_core_reset_sync.stage2_q$_DFF_P_/QN``
   * - ``u_output.u_clock_gate.u_icg``
     - 190.1
     - 137.8
     - 104.6
     - ``u_core_reset_sync.stage2_q$_DFF_P_/QN``
   * - ``u_result0.u_clock_gate.u_icg``
     - 234.0
     - 192.1
     - 105.2
     - ``u_collector.buffer_valid[1]$_SDFFE_PP0P_/QN``
   * - ``u_admission.u_scoreboard.u_clock_gate.u_icg``
     - 251.1
     - 202.8
     - 108.2
     - ``u_sequencer.busy[0]$_SDFFE_PP0P_/QN``
   * - ``u_binning.u_clock_gate.u_icg``
     - 257.4
     - 146.8
     - 108.6
     - ``u_core_reset_sync.stage2_q$_DFF_P_/QN``
   * - ``u_config.u_counter_clock_gate.u_icg``
     - 266.0
     - 112.2
     - 51.1
     - ``u_sequencer.busy[3]$_SDFFE_PP0P_/QN``
   * - ``g_lane[0].u_lane.u_clock_gate.u_icg``
     - 329.0
     - 121.2
     - 68.1
     - ``u_sequencer.lane_mask[1]$_DFFE_PP_/QN``
   * - ``u_sequencer.u_config_clock_gate.u_icg``
     - 383.3
     - 73.1
     - 49.2
     - ``u_core_reset_sync.stage2_q$_DFF_P_/QN``
   * - ``g_lane[2].u_lane.u_clock_gate.u_icg``
     - 437.3
     - 101.3
     - 76.5
     - ``u_sequencer.lane_mask[5]$_DFFE_PP_/QN``
   * - ``g_lane[3].u_lane.u_clock_gate.u_icg``
     - 460.0
     - 102.9
     - 72.8
     - ``u_sequencer.lane_mask[7]$_DFFE_PP_/QN``
   * - ``g_lane[1].u_lane.u_clock_gate.u_icg``
     - 475.1
     - 115.8
     - 71.5
     - ``u_sequencer.lane_mask[2]$_DFFE_PP_/QN``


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
     - 33.6, 34.1, 34.3, 34.3, 34.6, 34.8, 34.9, 35.0, 35.0, 35.0
     - ``grp_ready`` to ``u_output.grp_data[25]$_DFFE_PP_/D``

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
     - 4070.7, 4073.2, 4073.6, 4074.2, 4074.2, 4074.5, 4075.0, 4075.4, 4075.7, 4075.7
     - ``apb_paddr[3]`` to ``u_apb.staging[63]$_DFFE_PP_/D``

Hold, func mode, FF
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 50

   * - class
     - paths
     - slack (ps)
     - worst path
   * - u_binning to u_sequencer
     - 1
     - 15.3
     - ``u_binning.skid_point[20]$_DFFE_PP_/QN`` to ``u_sequencer.s0_offset[3]$_DFFE_PP_/SI``
   * - u_sequencer to u_sequencer
     - 4
     - 16.3, 16.7, 16.9, 17.3
     - ``u_sequencer.e1_beats[28]$_DFFE_PP_/QN`` to ``u_sequencer.stream_left[29]$_DFFE_PP_/SI``
   * - u_collector to u_collector
     - 1
     - 16.3
     - ``u_collector.beat_stage[56]$_SDFF_PP0_/QN`` to ``u_collector.count[9]$_SDFF_PP0_/SI``
   * - port apb_pwdata to u_apb
     - 3
     - 16.5, 16.6, 17.0
     - ``apb_pwdata[10]`` to ``u_apb.staging[64]$_DFFE_PP_/D``
   * - u_config to u_config
     - 1
     - 16.8
     - ``u_config.shadow[11]$_DFFE_PP_/QN`` to ``u_config.shadow[84]$_DFFE_PP_/SI``

Hold, shift mode, FF
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 50

   * - class
     - paths
     - slack (ps)
     - worst path
   * - u_binning to u_sequencer
     - 1
     - 15.3
     - ``u_binning.skid_point[20]$_DFFE_PP_/QN`` to ``u_sequencer.s0_offset[3]$_DFFE_PP_/SI``
   * - u_sequencer to u_sequencer
     - 4
     - 16.3, 16.7, 16.9, 17.3
     - ``u_sequencer.e1_beats[28]$_DFFE_PP_/QN`` to ``u_sequencer.stream_left[29]$_DFFE_PP_/SI``
   * - u_collector to u_collector
     - 1
     - 16.3
     - ``u_collector.beat_stage[56]$_SDFF_PP0_/QN`` to ``u_collector.count[9]$_SDFF_PP0_/SI``
   * - port apb_pwdata to u_apb
     - 3
     - 16.5, 16.6, 17.0
     - ``apb_pwdata[10]`` to ``u_apb.staging[64]$_DFFE_PP_/D``
   * - u_config to u_config
     - 1
     - 16.8
     - ``u_config.shadow[11]$_DFFE_PP_/QN`` to ``u_config.shadow[84]$_DFFE_PP_/SI``

Setup endpoints under +25.0 ps, func mode, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No endpoint has setup slack under +25.0 ps.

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
     - 817
     - 817
     - 0
   * - ``rebuffer*``
     - 1852
     - 930
     - 922
   * - ``split*``
     - 0
     - 0
     - 0
   * - ``wire*``
     - 0
     - 0
     - 0
   * - ``load_slew*``
     - 768
     - 768
     - 0
   * - repair other than hold
     - 2620
     - 1698
     - 922

Hold buffers by the paths they serve
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout holds 817 hold buffers (cells named ``hold*``). A buffer serves a path that runs through it to a timing endpoint: functional paths end at D pins, SRAM inputs, clock gate enables and output ports and count where mode func times their hold, shift paths end at SI pins and scan ports and count where mode shift times it.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - class
     - buffers
     - share (%)
   * - functional only
     - 451
     - 55.2
   * - scan shift only
     - 361
     - 44.2
   * - functional pins, hold timed in shift mode only
     - 5
     - 0.6
   * - all
     - 817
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
     - 456
     - 451
     - 456
   * - SI
     - 361
     - 361
     - 361

Hold buffers by endpoint kind and class
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - endpoint kinds
     - functional only
     - scan shift only
     - functional pins, hold timed in shift mode only
     - buffers
   * - D
     - 451
     - 0
     - 5
     - 456
   * - SI
     - 0
     - 361
     - 0
     - 361
   * - all buffers
     - 451
     - 361
     - 5
     - 817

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
     - 11
     - 249
     - 0
     - 260
   * - u_config
     - 142
     - 8
     - 5
     - 155
   * - u_admission
     - 142
     - 8
     - 0
     - 150
   * - u_binning
     - 125
     - 3
     - 0
     - 128
   * - u_sequencer
     - 0
     - 56
     - 0
     - 56
   * - u_collector
     - 5
     - 16
     - 0
     - 21
   * - u_apb
     - 19
     - 1
     - 0
     - 20
   * - g_lane[*]
     - 1
     - 15
     - 0
     - 16
   * - u_apb_reset_sync
     - 3
     - 3
     - 0
     - 6
   * - u_core_reset_sync
     - 3
     - 0
     - 0
     - 3
   * - u_result
     - 0
     - 2
     - 0
     - 2
   * - all buffers
     - 451
     - 361
     - 5
     - 817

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
     - 2
     - 252
     - 0
     - 254
   * - u_config
     - 144
     - 8
     - 5
     - 157
   * - port qry_data
     - 140
     - 0
     - 0
     - 140
   * - u_admission
     - 131
     - 7
     - 0
     - 138
   * - port pt_data
     - 125
     - 0
     - 0
     - 125
   * - u_sequencer
     - 2
     - 54
     - 0
     - 56
   * - u_binning
     - 35
     - 6
     - 0
     - 41
   * - port apb_pwdata
     - 19
     - 0
     - 0
     - 19
   * - g_lane[*]
     - 0
     - 15
     - 0
     - 15
   * - u_apb
     - 13
     - 1
     - 0
     - 14
   * - port apb_paddr
     - 13
     - 0
     - 0
     - 13
   * - port apb_penable
     - 13
     - 0
     - 0
     - 13
   * - port apb_psel
     - 13
     - 0
     - 0
     - 13
   * - port apb_pwrite
     - 13
     - 0
     - 0
     - 13
   * - u_apb_reset_sync
     - 13
     - 0
     - 0
     - 13
   * - u_collector
     - 4
     - 9
     - 0
     - 13
   * - u_result
     - 9
     - 3
     - 0
     - 12
   * - u_core_reset_sync
     - 8
     - 0
     - 0
     - 8
   * - port scan_in
     - 0
     - 6
     - 0
     - 6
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
   * - port grp_ready
     - 2
     - 0
     - 0
     - 2
   * - port qry_valid
     - 2
     - 0
     - 0
     - 2
   * - all buffers
     - 451
     - 361
     - 5
     - 817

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
     - 253.3
     - 190.6
     - 156.1
     -
     -
   * - ``u_bank0.u_macro/clk``
     - 207.5, 45.8
     - 153.6, 37.0
     - 123.5, 32.6
     - 50.0
     - -4.2
   * - ``u_bank1.u_macro/clk``
     - 196.6, 56.7
     - 146.7, 43.9
     - 118.7, 37.4
     - 60.0
     - -3.3
   * - ``u_bank2.u_macro/clk``
     - 177.3, 76.0
     - 125.6, 64.9
     - 97.1, 59.0
     - 75.0
     - +1.0
   * - ``u_bank3.u_macro/clk``
     - 198.7, 54.6
     - 140.6, 50.0
     - 109.1, 47.0
     - 55.0
     - -0.4
   * - ``u_result0.u_macro/clk``
     - 186.5, 66.7
     - 140.3, 50.3
     - 114.4, 41.8
     - 70.0
     - -3.3
   * - ``u_result1.u_macro/clk``
     - 198.4, 54.8
     - 140.1, 50.5
     - 108.1, 48.0
     - 55.0
     - -0.2
   * - ``u_table0.u_macro/clk``
     - 177.7, 75.6
     - 132.8, 57.7
     - 108.6, 47.5
     - 75.0
     - +0.6
   * - ``u_table1.u_macro/clk``
     - 172.1, 81.2
     - 130.6, 60.0
     - 108.0, 48.1
     - 80.0
     - +1.2
   * - ``u_table2.u_macro/clk``
     - 173.0, 80.2
     - 122.8, 67.8
     - 95.3, 60.8
     - 85.0
     - -4.8
   * - ``u_table3.u_macro/clk``
     - 162.1, 91.1
     - 115.5, 75.1
     - 90.4, 65.7
     - 90.0
     - +1.1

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
     - 88.2
     - 56.5
     - 155.8
     - 34.1
     - 29.9
   * - ``u_bank1.u_macro/clk``
     - 121.7
     - 76.7
     - 157.7
     - 41.2
     - 34.2
   * - ``u_bank2.u_macro/clk``
     - 84.4
     - 68.8
     - 138.3
     - 84.1
     - 68.2
   * - ``u_bank3.u_macro/clk``
     - 60.7
     - 58.6
     - 150.1
     - 67.5
     - 53.5
   * - ``u_result0.u_macro/clk``
     - 539.8
     - 189.5
     - 124.5
     - 29.8
     - -108.4
   * - ``u_result1.u_macro/clk``
     - 521.2
     - 158.8
     - 110.8
     - 45.7
     - -126.4
   * - ``u_table0.u_macro/clk``
     - 51.1
     - 59.9
     - 149.9
     - 56.7
     - 80.0
   * - ``u_table1.u_macro/clk``
     - 70.4
     - 77.8
     - 151.1
     - 56.1
     - 84.9
   * - ``u_table2.u_macro/clk``
     - 53.3
     - 43.6
     - 136.9
     - 90.1
     - 75.4
   * - ``u_table3.u_macro/clk``
     - 65.6
     - 46.6
     - 128.5
     - 80.8
     - 81.6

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
     - +33.6
     - +34.1
     - -0.5
   * - setup, shift, SS
     - +4070.7
     - +4070.7
     - +0.0
   * - hold, func, FF
     - +15.3
     - +15.3
     - +0.0
   * - hold, shift, FF
     - +15.3
     - +15.3
     - +0.0
