name,figure,value
sdm_lane,bench_decision_latency,9
sdm_lane,bench_llrs_per_cycle,24
sdm_lane,bench_stream_end_ns,12133.1
sdm_lane,bench_stream_start_ns,9047.8
sdm_lane,bench_symbols_per_cycle,4
sdm_lane,cell_area_um2,2903.24
sdm_lane,core_area_um2,8278.01
sdm_lane,die_area_um2,8874.63
sdm_lane,excepted_endpoints,0
sdm_lane,exceptions,2
sdm_lane,hold_slack_ns,0.00783
sdm_lane,period_ns,0.888889
sdm_lane,power_mw,20.5277
sdm_lane,setup_slack_ns,0.026535
sdm_lane,synth_cells,15759
sdm_lane,timed_endpoints,15796
sdm_lane,wire_length_um,87803
sdm_lane_compact,bench_decision_latency,9
sdm_lane_compact,bench_llrs_per_cycle,24
sdm_lane_compact,bench_stream_end_ns,12133.1
sdm_lane_compact,bench_stream_start_ns,9047.8
sdm_lane_compact,bench_symbols_per_cycle,4
sdm_lane_compact,cell_area_um2,2885.18
sdm_lane_compact,core_area_um2,5458.75
sdm_lane_compact,die_area_um2,7642.25
sdm_lane_compact,excepted_endpoints,0
sdm_lane_compact,exceptions,2
sdm_lane_compact,hold_slack_ns,0.009383
sdm_lane_compact,period_ns,0.888889
sdm_lane_compact,power_mw,20.6682
sdm_lane_compact,setup_slack_ns,0.038936
sdm_lane_compact,synth_cells,15802
sdm_lane_compact,timed_endpoints,15844
sdm_lane_compact,wire_length_um,84071
sdm_lane_eco1,bench_decision_latency,9
sdm_lane_eco1,bench_llrs_per_cycle,24
sdm_lane_eco1,bench_stream_end_ns,12133.1
sdm_lane_eco1,bench_stream_start_ns,9047.8
sdm_lane_eco1,bench_symbols_per_cycle,4
sdm_lane_eco1,cell_area_um2,2910.15
sdm_lane_eco1,core_area_um2,8278.01
sdm_lane_eco1,die_area_um2,8874.63
sdm_lane_eco1,eco_added_moved_pct,0.411347
sdm_lane_eco1,excepted_endpoints,0
sdm_lane_eco1,exceptions,2
sdm_lane_eco1,hold_slack_ns,0.007873
sdm_lane_eco1,period_ns,0.888889
sdm_lane_eco1,power_mw,20.5392
sdm_lane_eco1,setup_slack_ns,0.026606
sdm_lane_eco1,synth_cells,15763
sdm_lane_eco1,timed_endpoints,15796
sdm_lane_eco1,wire_length_um,88390.2
sdm_lane_eco2,bench_decision_latency,9
sdm_lane_eco2,bench_llrs_per_cycle,24
sdm_lane_eco2,bench_stream_end_ns,12133.1
sdm_lane_eco2,bench_stream_start_ns,9047.8
sdm_lane_eco2,bench_symbols_per_cycle,4
sdm_lane_eco2,cell_area_um2,2921.89
sdm_lane_eco2,core_area_um2,8278.01
sdm_lane_eco2,die_area_um2,8874.63
sdm_lane_eco2,eco_added_moved_pct,0.473505
sdm_lane_eco2,excepted_endpoints,0
sdm_lane_eco2,exceptions,2
sdm_lane_eco2,hold_slack_ns,0.007652
sdm_lane_eco2,period_ns,0.888889
sdm_lane_eco2,power_mw,20.5608
sdm_lane_eco2,setup_slack_ns,0.02655
sdm_lane_eco2,synth_cells,15802
sdm_lane_eco2,timed_endpoints,15844
sdm_lane_eco2,wire_length_um,89645.6
sdm_lane_fast,bench_decision_latency,9
sdm_lane_fast,bench_llrs_per_cycle,24
sdm_lane_fast,bench_stream_end_ns,12133.1
sdm_lane_fast,bench_stream_start_ns,9047.8
sdm_lane_fast,bench_symbols_per_cycle,4
sdm_lane_fast,cell_area_um2,2920.68
sdm_lane_fast,core_area_um2,8278.01
sdm_lane_fast,die_area_um2,8874.63
sdm_lane_fast,excepted_endpoints,0
sdm_lane_fast,exceptions,2
sdm_lane_fast,hold_slack_ns,0.010051
sdm_lane_fast,period_ns,0.833333
sdm_lane_fast,power_mw,21.601
sdm_lane_fast,setup_slack_ns,0.031444
sdm_lane_fast,synth_cells,15899
sdm_lane_fast,timed_endpoints,15844
sdm_lane_fast,wire_length_um,88704.9
sdm_top,bench_decision_latency,9
sdm_top,bench_llrs_per_cycle,24
sdm_top,bench_stream_end_ns,12133.1
sdm_top,bench_stream_start_ns,9047.8
sdm_top,bench_symbols_per_cycle,4
sdm_top,cell_area_um2,775.831
sdm_top,core_area_um2,52050.2
sdm_top,die_area_um2,52604.8
sdm_top,excepted_endpoints,1082
sdm_top,exceptions,15
sdm_top,hold_slack_ns,0.00806
sdm_top,max_delays_ns,10.8889
sdm_top,period_ns,0.888889
sdm_top,power_mw,99.4079
sdm_top,setup_slack_ns,0.033114
sdm_top,synth_cells,2100
sdm_top,timed_endpoints,5913
sdm_top,wire_length_um,171643
sdm_top_compact,bench_decision_latency,9
sdm_top_compact,bench_llrs_per_cycle,24
sdm_top_compact,bench_stream_end_ns,12133.1
sdm_top_compact,bench_stream_start_ns,9047.8
sdm_top_compact,bench_symbols_per_cycle,4
sdm_top_compact,cell_area_um2,825.855
sdm_top_compact,core_area_um2,45930.5
sdm_top_compact,die_area_um2,46457.3
sdm_top_compact,excepted_endpoints,1282
sdm_top_compact,exceptions,15
sdm_top_compact,hold_slack_ns,0.008525
sdm_top_compact,max_delays_ns,10.8889
sdm_top_compact,period_ns,0.888889
sdm_top_compact,power_mw,100.04
sdm_top_compact,setup_slack_ns,0.030639
sdm_top_compact,synth_cells,2120
sdm_top_compact,timed_endpoints,6085
sdm_top_compact,wire_length_um,169316
sdm_top_eco1,bench_decision_latency,9
sdm_top_eco1,bench_llrs_per_cycle,24
sdm_top_eco1,bench_stream_end_ns,12133.1
sdm_top_eco1,bench_stream_start_ns,9047.8
sdm_top_eco1,bench_symbols_per_cycle,4
sdm_top_eco1,cell_area_um2,775.831
sdm_top_eco1,core_area_um2,52050.2
sdm_top_eco1,die_area_um2,52604.8
sdm_top_eco1,excepted_endpoints,1082
sdm_top_eco1,exceptions,15
sdm_top_eco1,hold_slack_ns,0.00806
sdm_top_eco1,max_delays_ns,10.8889
sdm_top_eco1,period_ns,0.888889
sdm_top_eco1,power_mw,99.4538
sdm_top_eco1,setup_slack_ns,0.033294
sdm_top_eco1,synth_cells,2100
sdm_top_eco1,timed_endpoints,5913
sdm_top_eco1,wire_length_um,171643
sdm_top_eco2,bench_decision_latency,9
sdm_top_eco2,bench_llrs_per_cycle,24
sdm_top_eco2,bench_stream_end_ns,12133.1
sdm_top_eco2,bench_stream_start_ns,9047.8
sdm_top_eco2,bench_symbols_per_cycle,4
sdm_top_eco2,cell_area_um2,791.169
sdm_top_eco2,core_area_um2,52050.2
sdm_top_eco2,die_area_um2,52604.8
sdm_top_eco2,eco_cells_pct,1.77427
sdm_top_eco2,excepted_endpoints,1282
sdm_top_eco2,exceptions,15
sdm_top_eco2,hold_slack_ns,0.008482
sdm_top_eco2,max_delays_ns,10.8889
sdm_top_eco2,period_ns,0.888889
sdm_top_eco2,power_mw,99.5583
sdm_top_eco2,setup_slack_ns,0.039533
sdm_top_eco2,synth_cells,2120
sdm_top_eco2,timed_endpoints,6085
sdm_top_eco2,wire_length_um,179968
sdm_top_fast,bench_decision_latency,9
sdm_top_fast,bench_llrs_per_cycle,24
sdm_top_fast,bench_stream_end_ns,12133.1
sdm_top_fast,bench_stream_start_ns,9047.8
sdm_top_fast,bench_symbols_per_cycle,4
sdm_top_fast,cell_area_um2,842.943
sdm_top_fast,core_area_um2,52050.2
sdm_top_fast,die_area_um2,52604.8
sdm_top_fast,excepted_endpoints,1282
sdm_top_fast,exceptions,15
sdm_top_fast,hold_slack_ns,0.007924
sdm_top_fast,max_delays_ns,10.8333
sdm_top_fast,period_ns,0.833333
sdm_top_fast,power_mw,104.903
sdm_top_fast,setup_slack_ns,0.019364
sdm_top_fast,synth_cells,2132
sdm_top_fast,timed_endpoints,6085
sdm_top_fast,wire_length_um,178097
