name,figure,value
navelwort,bench_bist_end_ns,92709.8
navelwort,bench_bist_start_ns,3607.7
navelwort,bench_decode_cycles,20117
navelwort,bench_decode_end_ns,749039
navelwort,bench_decode_start_ns,574424
navelwort,bench_frame_end_ns,858853
navelwort,bench_frame_start_ns,574361
navelwort,bench_latency_cycles,22186
navelwort,cell_area_um2,880066
navelwort,core_area_um2,4.36864e+06
navelwort,die_area_um2,7.9524e+06
navelwort,excepted_endpoints,2768
navelwort,exceptions,22
navelwort,hold_slack_ns,0.052424
navelwort,max_delays_ns,20.68
navelwort,multicycles,6
navelwort,period_ns,8.68
navelwort,power_mw,148.32
navelwort,setup_slack_ns,0.773261
navelwort,synth_cells,39865
navelwort,timed_endpoints,75198
navelwort,wire_length_um,2.69991e+06
