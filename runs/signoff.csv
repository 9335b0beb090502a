name,figure,value
mou,bench_cycles,6743
mou,bench_issue_rate,4
mou,bench_load_latency_cycles,7
mou,bench_mixed_end_ns,6856
mou,bench_mixed_issue_rate,4
mou,bench_mixed_start_ns,4634
mou,bench_random_queue_issue_rate,4
mou,bench_random_queue_response_rate,3.997
mou,bench_response_rate,3.998
mou,bench_token_turnaround_cycles,4
mou,cell_area_um2,12878.1
mou,core_area_um2,27584.9
mou,die_area_um2,29160
mou,excepted_endpoints,180
mou,exceptions,14
mou,hold_slack_ns,0.004567
mou,max_delays_ns,1.111
mou,period_ns,1.111
mou,power_mw,61.3973
mou,setup_slack_ns,0.007505
mou,synth_cells,79563
mou,timed_endpoints,60734
mou,wire_length_um,1.00411e+06
mou_error_capture,bench_cycles,6806
mou_error_capture,bench_issue_rate,4
mou_error_capture,bench_load_latency_cycles,6
mou_error_capture,bench_mixed_end_ns,6856
mou_error_capture,bench_mixed_issue_rate,4
mou_error_capture,bench_mixed_start_ns,4634
mou_error_capture,bench_random_queue_issue_rate,4
mou_error_capture,bench_random_queue_response_rate,3.997
mou_error_capture,bench_response_rate,3.998
mou_error_capture,bench_token_turnaround_cycles,4
mou_error_capture,cell_area_um2,12825.4
mou_error_capture,core_area_um2,27584.9
mou_error_capture,die_area_um2,29160
mou_error_capture,excepted_endpoints,180
mou_error_capture,exceptions,14
mou_error_capture,hold_slack_ns,-0.175454
mou_error_capture,max_delays_ns,1.111
mou_error_capture,period_ns,1.111
mou_error_capture,power_mw,61.6324
mou_error_capture,setup_slack_ns,-0.286705
mou_error_capture,synth_cells,77719
mou_error_capture,timed_endpoints,59914
mou_error_capture,wire_length_um,1.01145e+06
