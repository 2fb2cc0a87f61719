name,figure,value
navelwort,bench_bist_end_ns,92709.8
navelwort,bench_bist_start_ns,3607.7
navelwort,bench_decode_cycles,20117
navelwort,bench_decode_end_ns,749039
navelwort,bench_decode_start_ns,574424
navelwort,bench_latency_cycles,22186
navelwort,cell_area_um2,874174
navelwort,core_area_um2,4.36864e+06
navelwort,die_area_um2,7.9524e+06
navelwort,excepted_endpoints,2764
navelwort,exceptions,22
navelwort,hold_slack_ns,0.04529
navelwort,max_delays_ns,8.68
navelwort,multicycles,6
navelwort,period_ns,8.68
navelwort,power_mw,148.318
navelwort,setup_slack_ns,0.685947
navelwort,synth_cells,39579
navelwort,timed_endpoints,67638
navelwort,wire_length_um,2.63302e+06
