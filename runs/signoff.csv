name,figure,value
lue_lane-a,bench_count_queries_per_cycle,8
lue_lane-a,bench_cycles,20127
lue_lane-a,bench_inverse_interval_cycles,7
lue_lane-a,bench_inverse_latency_cycles,570
lue_lane-a,cell_area_um2,8942.42
lue_lane-a,core_area_um2,31025.8
lue_lane-a,die_area_um2,31622.3
lue_lane-a,excepted_endpoints,0
lue_lane-a,exceptions,4
lue_lane-a,hold_slack_ns,0.009174
lue_lane-a,period_ns,0.901
lue_lane-a,power_mw,80.4505
lue_lane-a,setup_slack_ns,0.028512
lue_lane-a,synth_cells,52212
lue_lane-a,timed_endpoints,43048
lue_lane-a,wire_length_um,587459
