name,figure,value
dir_bank,bench_latency_cycles,9
dir_bank,bench_replacement_requests_per_cycle,1
dir_bank,bench_requests_per_cycle,0.9998
dir_bank,bench_vector_latency_cycles,13
dir_bank,bench_vector_requests_per_cycle,0.9988
dir_bank,cell_area_um2,7792.41
dir_bank,core_area_um2,23375.2
dir_bank,die_area_um2,23469.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.003246
dir_bank,period_ns,1.25
dir_bank,power_mw,22.9409
dir_bank,setup_slack_ns,0.002729
dir_bank,synth_cells,44516
dir_bank,timed_endpoints,43201
dir_bank,wire_length_um,351172
dir_overflow,bench_latency_cycles,9
dir_overflow,bench_replacement_requests_per_cycle,1
dir_overflow,bench_requests_per_cycle,0.9998
dir_overflow,bench_vector_latency_cycles,13
dir_overflow,bench_vector_requests_per_cycle,0.9988
dir_overflow,cell_area_um2,2599.85
dir_overflow,core_area_um2,11035.9
dir_overflow,die_area_um2,11080.3
dir_overflow,excepted_endpoints,0
dir_overflow,exceptions,1
dir_overflow,hold_slack_ns,0.009669
dir_overflow,period_ns,1.25
dir_overflow,power_mw,16.2157
dir_overflow,setup_slack_ns,0.03592
dir_overflow,synth_cells,16631
dir_overflow,timed_endpoints,13773
dir_overflow,wire_length_um,171341
dir_slice,bench_latency_cycles,9
dir_slice,bench_replacement_requests_per_cycle,1
dir_slice,bench_requests_per_cycle,0.9998
dir_slice,bench_vector_latency_cycles,13
dir_slice,bench_vector_requests_per_cycle,0.9988
dir_slice,cell_area_um2,6616.21
dir_slice,core_area_um2,147740
dir_slice,die_area_um2,148037
dir_slice,excepted_endpoints,22868
dir_slice,exceptions,16
dir_slice,hold_slack_ns,0.004867
dir_slice,max_delays_ns,11.25
dir_slice,period_ns,1.25
dir_slice,power_mw,116.843
dir_slice,setup_slack_ns,-0.204164
dir_slice,synth_cells,33830
dir_slice,timed_endpoints,38834
dir_slice,wire_length_um,554022
