name,figure,value
doq,bench_capture_latency,3
doq,bench_cycles,50000
doq,bench_insert_stall_pct,0.534
doq,bench_issue_latency,3
doq,bench_issue_rate,1.949
doq,bench_result_rate,3.954
doq,cell_area_um2,12613
doq,core_area_um2,35329
doq,die_area_um2,37105.7
doq,excepted_endpoints,0
doq,exceptions,2
doq,hold_slack_ns,0.003625
doq,period_ns,1.3
doq,power_mw,154.489
doq,setup_slack_ns,0.05676
doq,synth_cells,70061
doq,timed_endpoints,56112
doq,wire_length_um,947317
doq_1200,bench_capture_latency,3
doq_1200,bench_cycles,50000
doq_1200,bench_insert_stall_pct,0.534
doq_1200,bench_issue_latency,3
doq_1200,bench_issue_rate,1.949
doq_1200,bench_result_rate,3.954
doq_1200,cell_area_um2,12614.5
doq_1200,core_area_um2,35329
doq_1200,die_area_um2,37105.7
doq_1200,excepted_endpoints,0
doq_1200,exceptions,2
doq_1200,hold_slack_ns,0.010457
doq_1200,period_ns,1.2
doq_1200,power_mw,165.117
doq_1200,setup_slack_ns,0.025562
doq_1200,synth_cells,70061
doq_1200,timed_endpoints,56112
doq_1200,wire_length_um,947373
doq_compact,bench_capture_latency,3
doq_compact,bench_cycles,50000
doq_compact,bench_insert_stall_pct,0.534
doq_compact,bench_issue_latency,3
doq_compact,bench_issue_rate,1.949
doq_compact,bench_result_rate,3.954
doq_compact,cell_area_um2,12193.1
doq_compact,core_area_um2,34431.5
doq_compact,die_area_um2,36185.7
doq_compact,excepted_endpoints,0
doq_compact,exceptions,2
doq_compact,hold_slack_ns,0.006807
doq_compact,period_ns,1.3
doq_compact,power_mw,153.843
doq_compact,setup_slack_ns,0.056218
doq_compact,synth_cells,70061
doq_compact,timed_endpoints,56112
doq_compact,wire_length_um,914082
doq_eco,bench_capture_latency,3
doq_eco,bench_cycles,50000
doq_eco,bench_insert_stall_pct,0.534
doq_eco,bench_issue_latency,3
doq_eco,bench_issue_rate,1.949
doq_eco,bench_result_rate,3.954
doq_eco,cell_area_um2,12613.5
doq_eco,core_area_um2,35329
doq_eco,die_area_um2,37105.7
doq_eco,excepted_endpoints,0
doq_eco,exceptions,2
doq_eco,hold_slack_ns,0.010083
doq_eco,period_ns,1.25
doq_eco,power_mw,159.585
doq_eco,setup_slack_ns,0.026099
doq_eco,synth_cells,70061
doq_eco,timed_endpoints,56112
doq_eco,wire_length_um,947366
doq_lp,bench_capture_latency,3
doq_lp,bench_cycles,50000
doq_lp,bench_insert_stall_pct,0.534
doq_lp,bench_issue_latency,3
doq_lp,bench_issue_rate,1.949
doq_lp,bench_result_rate,3.954
doq_lp,cell_area_um2,12019.4
doq_lp,core_area_um2,34431.5
doq_lp,die_area_um2,36185.7
doq_lp,excepted_endpoints,0
doq_lp,exceptions,2
doq_lp,hold_slack_ns,0.007937
doq_lp,period_ns,1.3
doq_lp,power_mw,87.3146
doq_lp,setup_slack_ns,0.059303
doq_lp,synth_cells,69916
doq_lp,timed_endpoints,56176
doq_lp,wire_length_um,895901
doq_lp1100,bench_capture_latency,3
doq_lp1100,bench_cycles,50000
doq_lp1100,bench_insert_stall_pct,0.534
doq_lp1100,bench_issue_latency,3
doq_lp1100,bench_issue_rate,1.949
doq_lp1100,bench_result_rate,3.954
doq_lp1100,cell_area_um2,12155.2
doq_lp1100,core_area_um2,34431.5
doq_lp1100,die_area_um2,36185.7
doq_lp1100,excepted_endpoints,0
doq_lp1100,exceptions,2
doq_lp1100,hold_slack_ns,0.011827
doq_lp1100,period_ns,1.1
doq_lp1100,power_mw,98.8115
doq_lp1100,setup_slack_ns,0.034027
doq_lp1100,synth_cells,69777
doq_lp1100,timed_endpoints,56176
doq_lp1100,wire_length_um,919000
