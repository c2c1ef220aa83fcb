name,figure,value
frd,bench_frame_cycles,9487
frd,bench_tone_latency_cycles,10
frd,bench_traffic_from_ns,106572
frd,bench_traffic_to_ns,342206
frd,cell_area_um2,885953
frd,core_area_um2,4.16766e+06
frd,die_area_um2,4.25928e+06
frd,excepted_endpoints,446
frd,exceptions,27
frd,hold_slack_ns,0.04674
frd,max_delays_ns,7.272
frd,period_ns,7.272
frd,power_mw,87.2376
frd,setup_slack_ns,0.149265
frd,synth_cells,55801
frd,timed_endpoints,19689
frd,wire_length_um,3.07963e+06
frd_150,bench_frame_cycles,9487
frd_150,bench_tone_latency_cycles,10
frd_150,bench_traffic_from_ns,95991
frd_150,bench_traffic_to_ns,311989
frd_150,cell_area_um2,920122
frd_150,core_area_um2,4.16766e+06
frd_150,die_area_um2,4.25928e+06
frd_150,excepted_endpoints,446
frd_150,exceptions,27
frd_150,hold_slack_ns,0.055894
frd_150,max_delays_ns,6.666
frd_150,period_ns,6.666
frd_150,power_mw,97.7261
frd_150,setup_slack_ns,0.053359
frd_150,synth_cells,56679
frd_150,timed_endpoints,19689
frd_150,wire_length_um,3.13627e+06
frd_eco1,bench_frame_cycles,9487
frd_eco1,bench_tone_latency_cycles,10
frd_eco1,bench_traffic_from_ns,106572
frd_eco1,bench_traffic_to_ns,342206
frd_eco1,cell_area_um2,889629
frd_eco1,core_area_um2,4.16766e+06
frd_eco1,die_area_um2,4.25928e+06
frd_eco1,excepted_endpoints,446
frd_eco1,exceptions,27
frd_eco1,hold_slack_ns,0.046784
frd_eco1,max_delays_ns,7.272
frd_eco1,period_ns,7.272
frd_eco1,power_mw,88.0842
frd_eco1,setup_slack_ns,0.126903
frd_eco1,synth_cells,55923
frd_eco1,timed_endpoints,19833
frd_eco1,wire_length_um,3.10344e+06
frd_eco2,bench_frame_cycles,9487
frd_eco2,bench_tone_latency_cycles,10
frd_eco2,bench_traffic_from_ns,106572
frd_eco2,bench_traffic_to_ns,342206
frd_eco2,cell_area_um2,892462
frd_eco2,core_area_um2,4.16766e+06
frd_eco2,die_area_um2,4.25928e+06
frd_eco2,excepted_endpoints,462
frd_eco2,exceptions,27
frd_eco2,hold_slack_ns,0.046822
frd_eco2,max_delays_ns,7.272
frd_eco2,period_ns,7.272
frd_eco2,power_mw,88.2252
frd_eco2,setup_slack_ns,0.116781
frd_eco2,synth_cells,55949
frd_eco2,timed_endpoints,19923
frd_eco2,wire_length_um,3.12363e+06
frd_eco2a,bench_frame_cycles,9487
frd_eco2a,bench_tone_latency_cycles,10
frd_eco2a,bench_traffic_from_ns,106572
frd_eco2a,bench_traffic_to_ns,342206
frd_eco2a,cell_area_um2,801763
frd_eco2a,core_area_um2,4.16766e+06
frd_eco2a,die_area_um2,4.25928e+06
frd_eco2a,excepted_endpoints,462
frd_eco2a,exceptions,27
frd_eco2a,hold_slack_ns,0.033792
frd_eco2a,max_delays_ns,7.272
frd_eco2a,period_ns,7.272
frd_eco2a,power_mw,84.6804
frd_eco2a,setup_slack_ns,0.05893
frd_eco2a,synth_cells,52870
frd_eco2a,timed_endpoints,18159
frd_eco2a,wire_length_um,2.95337e+06
frd_eco3,bench_frame_cycles,9487
frd_eco3,bench_tone_latency_cycles,10
frd_eco3,bench_traffic_from_ns,106572
frd_eco3,bench_traffic_to_ns,342206
frd_eco3,cell_area_um2,892462
frd_eco3,core_area_um2,4.16766e+06
frd_eco3,die_area_um2,4.25928e+06
frd_eco3,excepted_endpoints,462
frd_eco3,exceptions,27
frd_eco3,hold_slack_ns,0.046817
frd_eco3,max_delays_ns,7.272
frd_eco3,period_ns,7.272
frd_eco3,power_mw,88.226
frd_eco3,setup_slack_ns,0.116662
frd_eco3,synth_cells,55843
frd_eco3,timed_endpoints,19927
frd_eco3,wire_length_um,3.12517e+06
