name,figure,value
mou,bench_cycles,4439
mou,bench_issue_rate,4
mou,bench_load_latency_cycles,5
mou,bench_mixed_end_ns,4300.7
mou,bench_mixed_issue_rate,4
mou,bench_mixed_start_ns,2078.7
mou,bench_response_rate,3.998
mou,bench_token_turnaround_cycles,5
mou,cell_area_um2,13172.7
mou,core_area_um2,27584.9
mou,die_area_um2,29160
mou,excepted_endpoints,180
mou,exceptions,14
mou,hold_slack_ns,-0.005269
mou,max_delays_ns,1.111
mou,period_ns,1.111
mou,power_mw,129.477
mou,setup_slack_ns,-0.02728
mou,synth_cells,78190
mou,timed_endpoints,56426
mou,wire_length_um,1.02683e+06
