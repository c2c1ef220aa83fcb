name,figure,value
frd,bench_frame_cycles,9487
frd,bench_tone_latency_cycles,10
frd,bench_traffic_from_ns,106572
frd,bench_traffic_to_ns,342206
frd,cell_area_um2,848931
frd,core_area_um2,4.16766e+06
frd,die_area_um2,4.25928e+06
frd,excepted_endpoints,446
frd,exceptions,27
frd,hold_slack_ns,0.028985
frd,max_delays_ns,7.272
frd,period_ns,7.272
frd,power_mw,103.616
frd,setup_slack_ns,0.056729
frd,synth_cells,52814
frd,timed_endpoints,18069
frd,wire_length_um,2.90541e+06
