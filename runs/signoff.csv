name,figure,value
captiva_bq,bench_bank_duty_pct,36.1
captiva_bq,bench_cycles,5396
captiva_bq,bench_grouping_end_ns,10671
captiva_bq,bench_grouping_start_ns,5614.97
captiva_bq,bench_lane_duty_pct,72.3
captiva_bq,bench_peak_bank_duty_pct,38
captiva_bq,bench_peak_end_ns,9902.68
captiva_bq,bench_peak_lane_duty_pct,75.9
captiva_bq,bench_peak_start_ns,5636.52
captiva_bq,bench_workload_cycles,5396
captiva_bq,cell_area_um2,8993.32
captiva_bq,core_area_um2,32355.9
captiva_bq,die_area_um2,33942.2
captiva_bq,excepted_endpoints,370
captiva_bq,exceptions,5
captiva_bq,hold_slack_ns,0.015538
captiva_bq,max_delays_ns,0.937
captiva_bq,period_ns,0.937
captiva_bq,power_mw,41.5206
captiva_bq,setup_slack_ns,0.114433
captiva_bq,synth_cells,55827
captiva_bq,timed_endpoints,43628
captiva_bq,wire_length_um,451427
captiva_bq_1200,bench_bank_duty_pct,36.1
captiva_bq_1200,bench_cycles,5396
captiva_bq_1200,bench_grouping_end_ns,9502.45
captiva_bq_1200,bench_grouping_start_ns,5007.58
captiva_bq_1200,bench_lane_duty_pct,72.3
captiva_bq_1200,bench_peak_bank_duty_pct,38
captiva_bq_1200,bench_peak_end_ns,8840.21
captiva_bq_1200,bench_peak_lane_duty_pct,75.9
captiva_bq_1200,bench_peak_start_ns,5047.56
captiva_bq_1200,bench_workload_cycles,5396
captiva_bq_1200,cell_area_um2,8993.32
captiva_bq_1200,core_area_um2,32355.9
captiva_bq_1200,die_area_um2,33942.2
captiva_bq_1200,excepted_endpoints,370
captiva_bq_1200,exceptions,5
captiva_bq_1200,hold_slack_ns,0.015538
captiva_bq_1200,max_delays_ns,0.833
captiva_bq_1200,period_ns,0.833
captiva_bq_1200,power_mw,46.6416
captiva_bq_1200,setup_slack_ns,0.01162
captiva_bq_1200,synth_cells,55827
captiva_bq_1200,timed_endpoints,43628
captiva_bq_1200,wire_length_um,451427
captiva_bq_compact,bench_bank_duty_pct,36.1
captiva_bq_compact,bench_cycles,5396
captiva_bq_compact,bench_grouping_end_ns,10671
captiva_bq_compact,bench_grouping_start_ns,5614.97
captiva_bq_compact,bench_lane_duty_pct,72.3
captiva_bq_compact,bench_peak_bank_duty_pct,38
captiva_bq_compact,bench_peak_end_ns,9902.68
captiva_bq_compact,bench_peak_lane_duty_pct,75.9
captiva_bq_compact,bench_peak_start_ns,5636.52
captiva_bq_compact,bench_workload_cycles,5396
captiva_bq_compact,cell_area_um2,8770.89
captiva_bq_compact,core_area_um2,27836.8
captiva_bq_compact,die_area_um2,29309.3
captiva_bq_compact,excepted_endpoints,370
captiva_bq_compact,exceptions,5
captiva_bq_compact,hold_slack_ns,0.016637
captiva_bq_compact,max_delays_ns,0.937
captiva_bq_compact,period_ns,0.937
captiva_bq_compact,power_mw,41.2155
captiva_bq_compact,setup_slack_ns,0.026538
captiva_bq_compact,synth_cells,52714
captiva_bq_compact,timed_endpoints,43628
captiva_bq_compact,wire_length_um,431667
