name,figure,value
doq,bench_capture_latency,3
doq,bench_cycles,3000
doq,bench_insert_stall_pct,0.433
doq,bench_issue_latency,3
doq,bench_issue_rate,1.945
doq,bench_result_rate,3.971
doq,cell_area_um2,12613
doq,core_area_um2,35329
doq,die_area_um2,37105.7
doq,excepted_endpoints,0
doq,exceptions,2
doq,hold_slack_ns,0.003625
doq,period_ns,1.3
doq,power_mw,153.75
doq,setup_slack_ns,0.05676
doq,synth_cells,70061
doq,timed_endpoints,56112
doq,wire_length_um,947317
