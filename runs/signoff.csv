name,figure,value
navelwort,bench_bist_end_ns,92735.9
navelwort,bench_bist_start_ns,3607.7
navelwort,bench_decode_cycles,20117
navelwort,bench_decode_end_ns,749039
navelwort,bench_decode_start_ns,574424
navelwort,bench_latency_cycles,22186
navelwort,cell_area_um2,923573
navelwort,core_area_um2,4.36864e+06
navelwort,die_area_um2,7.9524e+06
navelwort,excepted_endpoints,2936
navelwort,exceptions,22
navelwort,hold_slack_ns,0.008397
navelwort,max_delays_ns,8.68
navelwort,multicycles,6
navelwort,period_ns,8.68
navelwort,power_mw,153.477
navelwort,setup_slack_ns,0.791534
navelwort,synth_cells,39864
navelwort,timed_endpoints,67788
navelwort,wire_length_um,2.76049e+06
