name,figure,value
navelwort,bench_bist_end_ns,92709.8
navelwort,bench_bist_start_ns,3607.7
navelwort,bench_decode_cycles,20117
navelwort,bench_decode_end_ns,749039
navelwort,bench_decode_start_ns,574424
navelwort,bench_latency_cycles,22186
navelwort,synth_cells,39579
navelwort_1p1,bench_bist_end_ns,92709.8
navelwort_1p1,bench_bist_start_ns,3607.7
navelwort_1p1,bench_decode_cycles,20117
navelwort_1p1,bench_decode_end_ns,749039
navelwort_1p1,bench_decode_start_ns,574424
navelwort_1p1,bench_latency_cycles,22186
navelwort_1p1,cell_area_um2,885175
navelwort_1p1,core_area_um2,4.36864e+06
navelwort_1p1,die_area_um2,7.9524e+06
navelwort_1p1,excepted_endpoints,2788
navelwort_1p1,exceptions,22
navelwort_1p1,hold_slack_ns,0.049456
navelwort_1p1,max_delays_ns,8.68
navelwort_1p1,multicycles,6
navelwort_1p1,period_ns,8.68
navelwort_1p1,power_mw,147.995
navelwort_1p1,setup_slack_ns,0.877679
navelwort_1p1,synth_cells,39824
navelwort_1p1,timed_endpoints,67650
navelwort_1p1,wire_length_um,2.64167e+06
navelwort_1p2,bench_bist_end_ns,92709.8
navelwort_1p2,bench_bist_start_ns,3607.7
navelwort_1p2,bench_decode_cycles,20117
navelwort_1p2,bench_decode_end_ns,749039
navelwort_1p2,bench_decode_start_ns,574424
navelwort_1p2,bench_latency_cycles,22186
navelwort_1p2,cell_area_um2,885175
navelwort_1p2,core_area_um2,4.36864e+06
navelwort_1p2,die_area_um2,7.9524e+06
navelwort_1p2,excepted_endpoints,2788
navelwort_1p2,exceptions,22
navelwort_1p2,hold_slack_ns,0.049456
navelwort_1p2,max_delays_ns,8.68
navelwort_1p2,multicycles,6
navelwort_1p2,period_ns,8.68
navelwort_1p2,power_mw,147.996
navelwort_1p2,setup_slack_ns,0.877639
navelwort_1p2,synth_cells,39871
navelwort_1p2,timed_endpoints,67650
navelwort_1p2,wire_length_um,2.6427e+06
