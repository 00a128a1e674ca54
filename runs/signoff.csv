name,figure,value
beluga_stm,bench_crossing_cycles,4
beluga_stm,bench_cycles,27456
beluga_stm,bench_hit_latency_cycles,4
beluga_stm,bench_release_burst_gbps,806.5
beluga_stm,bench_window_gbps,806.5
beluga_stm,cell_area_um2,12309.7
beluga_stm,core_area_um2,34678.5
beluga_stm,die_area_um2,36318.9
beluga_stm,die_aspect,1.27949
beluga_stm,excepted_endpoints,18
beluga_stm,exceptions,8
beluga_stm,hold_slack_ns,0.002067
beluga_stm,max_delays_ns,1.111
beluga_stm,period_ns,1.111
beluga_stm,power_mw,74.2159
beluga_stm,setup_slack_ns,0.009733
beluga_stm,synth_cells,61171
beluga_stm,timed_endpoints,68202
beluga_stm,wire_length_um,582838
beluga_stm_eco,bench_crossing_cycles,4
beluga_stm_eco,bench_cycles,27456
beluga_stm_eco,bench_hit_latency_cycles,4
beluga_stm_eco,bench_release_burst_gbps,806.5
beluga_stm_eco,bench_window_gbps,806.5
beluga_stm_eco,cell_area_um2,12463.6
beluga_stm_eco,core_area_um2,34678.5
beluga_stm_eco,die_area_um2,36318.9
beluga_stm_eco,die_aspect,1.27949
beluga_stm_eco,excepted_endpoints,18
beluga_stm_eco,exceptions,8
beluga_stm_eco,hold_slack_ns,0.006003
beluga_stm_eco,max_delays_ns,1.111
beluga_stm_eco,period_ns,1.111
beluga_stm_eco,power_mw,74.2279
beluga_stm_eco,setup_slack_ns,0.005966
beluga_stm_eco,synth_cells,61171
beluga_stm_eco,timed_endpoints,68202
beluga_stm_eco,touched_pct,2.56805
beluga_stm_eco,wire_length_um,585226
