name,figure,value
doq,bench_capture_latency,3
doq,bench_cycles,50000
doq,bench_insert_stall_pct,0.506
doq,bench_issue_latency,3
doq,bench_issue_rate,1.95
doq,bench_result_rate,3.952
doq,cell_area_um2,12767.1
doq,core_area_um2,35329
doq,die_area_um2,37105.7
doq,excepted_endpoints,0
doq,exceptions,2
doq,hold_slack_ns,0.010015
doq,period_ns,1.3
doq,power_mw,153.913
doq,setup_slack_ns,0.057737
doq,synth_cells,71608
doq,timed_endpoints,56148
doq,wire_length_um,946956
doq_1200,bench_capture_latency,3
doq_1200,bench_cycles,50000
doq_1200,bench_insert_stall_pct,0.506
doq_1200,bench_issue_latency,3
doq_1200,bench_issue_rate,1.95
doq_1200,bench_result_rate,3.952
doq_1200,cell_area_um2,12776.7
doq_1200,core_area_um2,35329
doq_1200,die_area_um2,37105.7
doq_1200,excepted_endpoints,0
doq_1200,exceptions,2
doq_1200,hold_slack_ns,0.010999
doq_1200,period_ns,1.2
doq_1200,power_mw,164.509
doq_1200,setup_slack_ns,0.024368
doq_1200,synth_cells,71608
doq_1200,timed_endpoints,56148
doq_1200,wire_length_um,947084
doq_compact,bench_capture_latency,3
doq_compact,bench_cycles,50000
doq_compact,bench_insert_stall_pct,0.506
doq_compact,bench_issue_latency,3
doq_compact,bench_issue_rate,1.95
doq_compact,bench_result_rate,3.952
doq_compact,cell_area_um2,12419.4
doq_compact,core_area_um2,34431.5
doq_compact,die_area_um2,36185.7
doq_compact,excepted_endpoints,0
doq_compact,exceptions,2
doq_compact,hold_slack_ns,0.007808
doq_compact,period_ns,1.3
doq_compact,power_mw,154.079
doq_compact,setup_slack_ns,0.02756
doq_compact,synth_cells,71608
doq_compact,timed_endpoints,56148
doq_compact,wire_length_um,946134
doq_eco,bench_capture_latency,3
doq_eco,bench_cycles,50000
doq_eco,bench_insert_stall_pct,0.506
doq_eco,bench_issue_latency,3
doq_eco,bench_issue_rate,1.95
doq_eco,bench_result_rate,3.952
doq_eco,cell_area_um2,12767.9
doq_eco,core_area_um2,35329
doq_eco,die_area_um2,37105.7
doq_eco,excepted_endpoints,0
doq_eco,exceptions,2
doq_eco,hold_slack_ns,0.010999
doq_eco,period_ns,1.25
doq_eco,power_mw,158.987
doq_eco,setup_slack_ns,0.031783
doq_eco,synth_cells,71608
doq_eco,timed_endpoints,56148
doq_eco,wire_length_um,946962
doq_lp,bench_capture_latency,3
doq_lp,bench_cycles,50000
doq_lp,bench_insert_stall_pct,0.506
doq_lp,bench_issue_latency,3
doq_lp,bench_issue_rate,1.95
doq_lp,bench_result_rate,3.952
doq_lp,cell_area_um2,12394.3
doq_lp,core_area_um2,34431.5
doq_lp,die_area_um2,36185.7
doq_lp,excepted_endpoints,0
doq_lp,exceptions,2
doq_lp,hold_slack_ns,0.010861
doq_lp,period_ns,1.3
doq_lp,power_mw,87.4785
doq_lp,setup_slack_ns,0.050163
doq_lp,synth_cells,71923
doq_lp,timed_endpoints,56212
doq_lp,wire_length_um,962873
doq_lp1100,bench_capture_latency,3
doq_lp1100,bench_cycles,50000
doq_lp1100,bench_insert_stall_pct,0.506
doq_lp1100,bench_issue_latency,3
doq_lp1100,bench_issue_rate,1.95
doq_lp1100,bench_result_rate,3.952
doq_lp1100,cell_area_um2,12510.5
doq_lp1100,core_area_um2,34431.5
doq_lp1100,die_area_um2,36185.7
doq_lp1100,excepted_endpoints,0
doq_lp1100,exceptions,2
doq_lp1100,hold_slack_ns,0.013259
doq_lp1100,period_ns,1.1
doq_lp1100,power_mw,98.9703
doq_lp1100,setup_slack_ns,0.012924
doq_lp1100,synth_cells,72174
doq_lp1100,timed_endpoints,56212
doq_lp1100,wire_length_um,956145
