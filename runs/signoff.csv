name,figure,value
lue_lane-a,bench_count_queries_per_cycle,8
lue_lane-a,bench_cycles,20127
lue_lane-a,bench_inverse_interval_cycles,7
lue_lane-a,bench_inverse_latency_cycles,570
lue_lane-a,cell_area_um2,8913.95
lue_lane-a,core_area_um2,31025.8
lue_lane-a,die_area_um2,31622.3
lue_lane-a,excepted_endpoints,0
lue_lane-a,exceptions,4
lue_lane-a,hold_slack_ns,0.005195
lue_lane-a,period_ns,0.901
lue_lane-a,power_mw,80.0303
lue_lane-a,setup_slack_ns,0.029538
lue_lane-a,synth_cells,52212
lue_lane-a,timed_endpoints,43048
lue_lane-a,wire_length_um,588374
lue_lane-b,bench_count_queries_per_cycle,8
lue_lane-b,bench_cycles,20127
lue_lane-b,bench_inverse_interval_cycles,7
lue_lane-b,bench_inverse_latency_cycles,570
lue_lane-b,cell_area_um2,8991.33
lue_lane-b,core_area_um2,27724.2
lue_lane-b,die_area_um2,28286.4
lue_lane-b,excepted_endpoints,0
lue_lane-b,exceptions,4
lue_lane-b,hold_slack_ns,0.006605
lue_lane-b,period_ns,0.901
lue_lane-b,power_mw,81.1262
lue_lane-b,setup_slack_ns,0.042352
lue_lane-b,synth_cells,52212
lue_lane-b,timed_endpoints,43048
lue_lane-b,wire_length_um,580271
lue_top-a,bench_count_queries_per_cycle,8
lue_top-a,bench_cycles,20127
lue_top-a,bench_inverse_interval_cycles,7
lue_top-a,bench_inverse_latency_cycles,570
lue_top-a,cell_area_um2,14975
lue_top-a,core_area_um2,308808
lue_top-a,die_area_um2,310049
lue_top-a,excepted_endpoints,1397
lue_top-a,exceptions,17
lue_top-a,hold_slack_ns,0.009991
lue_top-a,max_delays_ns,10.901
lue_top-a,multicycles,3
lue_top-a,period_ns,0.901
lue_top-a,power_mw,681.616
lue_top-a,setup_slack_ns,0.014536
lue_top-a,synth_cells,72220
lue_top-a,timed_endpoints,73686
lue_top-a,wire_length_um,1.65158e+06
lue_top-b,bench_count_queries_per_cycle,8
lue_top-b,bench_cycles,20127
lue_top-b,bench_inverse_interval_cycles,7
lue_top-b,bench_inverse_latency_cycles,570
lue_top-b,cell_area_um2,14872.4
lue_top-b,core_area_um2,272344
lue_top-b,die_area_um2,273528
lue_top-b,excepted_endpoints,1393
lue_top-b,exceptions,17
lue_top-b,hold_slack_ns,0.009667
lue_top-b,max_delays_ns,10.901
lue_top-b,multicycles,3
lue_top-b,period_ns,0.901
lue_top-b,power_mw,690.209
lue_top-b,setup_slack_ns,0.019928
lue_top-b,synth_cells,73040
lue_top-b,timed_endpoints,73686
lue_top-b,wire_length_um,1.67802e+06
