name,figure,value
dmu,bench_latency_cycles,8
dmu,bench_throughput_hhl_mpix_s,1867.6
dmu,bench_throughput_mpix_s,2801.1
dmu,cell_area_um2,14615
dmu,core_area_um2,60677.1
dmu,die_area_um2,62833
dmu,excepted_endpoints,1260
dmu,exceptions,6
dmu,hold_slack_ns,0.010166
dmu,max_delays_ns,0.714
dmu,period_ns,0.714
dmu,power_mw,83.0222
dmu,setup_slack_ns,0.011342
dmu,synth_cells,73707
dmu,timed_endpoints,65952
dmu,wire_length_um,878164
dmu_eco1,bench_latency_cycles,8
dmu_eco1,bench_throughput_hhl_mpix_s,1867.6
dmu_eco1,bench_throughput_mpix_s,2801.1
dmu_eco1,cell_area_um2,14633.6
dmu_eco1,core_area_um2,60677.1
dmu_eco1,die_area_um2,62833
dmu_eco1,excepted_endpoints,1292
dmu_eco1,exceptions,6
dmu_eco1,hold_slack_ns,0.010166
dmu_eco1,max_delays_ns,0.714
dmu_eco1,period_ns,0.714
dmu_eco1,power_mw,83.0664
dmu_eco1,setup_slack_ns,0.011349
dmu_eco1,synth_cells,73898
dmu_eco1,timed_endpoints,66064
dmu_eco1,wire_length_um,879492
dmu_eco2,bench_latency_cycles,8
dmu_eco2,bench_throughput_hhl_mpix_s,1867.6
dmu_eco2,bench_throughput_mpix_s,2801.1
dmu_eco2,cell_area_um2,14778.6
dmu_eco2,core_area_um2,60677.1
dmu_eco2,die_area_um2,62833
dmu_eco2,excepted_endpoints,1292
dmu_eco2,exceptions,6
dmu_eco2,hold_slack_ns,0.010166
dmu_eco2,max_delays_ns,0.714
dmu_eco2,period_ns,0.714
dmu_eco2,power_mw,83.0716
dmu_eco2,setup_slack_ns,0.01135
dmu_eco2,synth_cells,73898
dmu_eco2,timed_endpoints,66064
dmu_eco2,wire_length_um,880529
dmu_eco3,bench_latency_cycles,8
dmu_eco3,bench_throughput_hhl_mpix_s,1867.6
dmu_eco3,bench_throughput_mpix_s,2801.1
dmu_eco3,cell_area_um2,14778.6
dmu_eco3,core_area_um2,60677.1
dmu_eco3,die_area_um2,62833
dmu_eco3,excepted_endpoints,1292
dmu_eco3,exceptions,6
dmu_eco3,hold_slack_ns,0.010166
dmu_eco3,max_delays_ns,0.714
dmu_eco3,period_ns,0.714
dmu_eco3,power_mw,83.072
dmu_eco3,setup_slack_ns,0.01135
dmu_eco3,synth_cells,73624
dmu_eco3,timed_endpoints,66066
dmu_eco3,wire_length_um,880585
dmu_eco4,bench_latency_cycles,8
dmu_eco4,bench_throughput_hhl_mpix_s,1867.6
dmu_eco4,bench_throughput_mpix_s,2801.1
dmu_eco4,cell_area_um2,14778.6
dmu_eco4,core_area_um2,60677.1
dmu_eco4,die_area_um2,62833
dmu_eco4,excepted_endpoints,1298
dmu_eco4,exceptions,7
dmu_eco4,hold_slack_ns,0.010166
dmu_eco4,max_delays_ns,3.928
dmu_eco4,period_ns,0.714
dmu_eco4,power_mw,83.0775
dmu_eco4,setup_slack_ns,0.011193
dmu_eco4,synth_cells,73554
dmu_eco4,timed_endpoints,66070
dmu_eco4,wire_length_um,880852
dmu_rev2,bench_latency_cycles,8
dmu_rev2,bench_throughput_hhl_mpix_s,1867.6
dmu_rev2,bench_throughput_mpix_s,2801.1
dmu_rev2,cell_area_um2,13051.2
dmu_rev2,core_area_um2,60677.1
dmu_rev2,die_area_um2,62833
dmu_rev2,excepted_endpoints,1292
dmu_rev2,exceptions,6
dmu_rev2,hold_slack_ns,0.010394
dmu_rev2,max_delays_ns,0.714
dmu_rev2,period_ns,0.714
dmu_rev2,power_mw,72.7491
dmu_rev2,setup_slack_ns,0.041141
dmu_rev2,synth_cells,67291
dmu_rev2,timed_endpoints,66134
dmu_rev2,wire_length_um,788923
dmu_rev2_eco4,bench_latency_cycles,8
dmu_rev2_eco4,bench_throughput_hhl_mpix_s,1867.6
dmu_rev2_eco4,bench_throughput_mpix_s,2801.1
dmu_rev2_eco4,cell_area_um2,13051.2
dmu_rev2_eco4,core_area_um2,60677.1
dmu_rev2_eco4,die_area_um2,62833
dmu_rev2_eco4,excepted_endpoints,1298
dmu_rev2_eco4,exceptions,7
dmu_rev2_eco4,hold_slack_ns,0.010394
dmu_rev2_eco4,max_delays_ns,3.928
dmu_rev2_eco4,period_ns,0.714
dmu_rev2_eco4,power_mw,72.7542
dmu_rev2_eco4,setup_slack_ns,0.041036
dmu_rev2_eco4,synth_cells,68022
dmu_rev2_eco4,timed_endpoints,66138
dmu_rev2_eco4,wire_length_um,788984
dmu_rev3,bench_latency_cycles,8
dmu_rev3,bench_throughput_hhl_mpix_s,2130.1
dmu_rev3,bench_throughput_mpix_s,3194.9
dmu_rev3,cell_area_um2,12559.7
dmu_rev3,core_area_um2,60677.1
dmu_rev3,die_area_um2,62833
dmu_rev3,excepted_endpoints,1322
dmu_rev3,exceptions,7
dmu_rev3,hold_slack_ns,0.005755
dmu_rev3,max_delays_ns,3.75
dmu_rev3,period_ns,0.625
dmu_rev3,power_mw,78.7291
dmu_rev3,setup_slack_ns,0.002685
dmu_rev3,synth_cells,66502
dmu_rev3,timed_endpoints,63592
dmu_rev3,wire_length_um,816434
