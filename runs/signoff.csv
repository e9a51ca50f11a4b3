name,figure,value
dmu,bench_latency_cycles,8
dmu,bench_throughput_hhl_mpix_s,1867.6
dmu,bench_throughput_mpix_s,2801.1
dmu,cell_area_um2,14471.9
dmu,core_area_um2,60677.1
dmu,die_area_um2,62833
dmu,excepted_endpoints,1260
dmu,exceptions,6
dmu,hold_slack_ns,0.010725
dmu,max_delays_ns,0.714
dmu,period_ns,0.714
dmu,power_mw,80.872
dmu,setup_slack_ns,-0.022755
dmu,synth_cells,72895
dmu,timed_endpoints,64716
dmu,wire_length_um,890239
