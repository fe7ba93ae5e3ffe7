name,figure,value
moco,beat_cycles_per_lane,4
moco,bench_cycles_per_beat,2
moco,bench_lanes,2
moco,bench_latency_cycles,61
moco,cell_area_um2,719878
moco,core_area_um2,3.21442e+06
moco,die_area_um2,3.24968e+06
moco,excepted_endpoints,3122
moco,exceptions,32
moco,hold_slack_ns,0.059172
moco,max_delays_ns,48.333
moco,period_ns,8.333
moco,power_mw,43.8798
moco,setup_slack_ns,0.256951
moco,synth_cells,41671
moco,timed_endpoints,41190
moco,wire_length_um,2.83514e+06
